Run r22c: run r22's second ECO round again, with a sign-off run
=============================================================

Run r22c starts from run r22's eco.odb (the layout after the first ECO
round, runs/r22_release_attempt.rst) and runs the second round again with
commit ``b98d3ba``, whose ECO global route uses layer adjustments of 0.50,
0.25, 0.10 and 0.05 on Metal2 to Metal5 in place of the first global route's
0.65, 0.40, 0.15 and 0.10. The round ran by hand at 7 threads
(``BUILD_DIR=... ECO_ROUND=2 openroad ... flow/eco.tcl``) in a folder of its
own; ``make`` then made the final, sealring, GDS and picture stages from it
at commit ``b98d3ba`` (``make BUILD=... -o .../eco2.odb .../final.gds``), and
``signoff run signoff/kladno_chip.toml -D build=... -j 6`` judged the result
at the same commit. It is a trial of the second round, not a release run: its
first rounds are r22's, made at commit ``197bb98``.

The second round::

   before the repair   setup -0.31 ns, TNS -5.13 ns, hold -0.08 ns
   after the repair    -0.08 / -0.08 / +0.10 ns (estimate on extracted
                       parasitics); 100 cells new, resized or moved,
                       2,610 nets routed again
   global route        no overflow (r22 with the first route's values:
                       GRT-0116, three cells at an overflow of one)
   detailed route      661 s, 0 violations
   antenna             15 violations, then 1 after the first repair round,
                       0 after the second

The flow's final report on the extracted layout had setup -0.72 ns, TNS
-2.22 ns and hold +0.09 ns, and the sign-off command gave the same worst
setup path to the picosecond.

Sign-off (``signoff run``, 6 jobs, 5,778 s)::

   SIGNOFF FAIL kladno_chip (not signed off): 25 passed; failed: drc, clocks,
   record; open: slack, electrical

   slack       setup -0.717 ns at the slow corner in func and bist, 18 of
               22,930 endpoints, 2.218 ns in all: u_mbist.busy to the table
               arbiter's ram_addr[1] (-0.717), ram_ren (-0.338), ram_addr[5]
               (-0.225), ram_addr[4] (-0.133), and the energy unit's
               energy_step[30] (-0.212); hold passes at every corner and mode
   electrical  slew passes everywhere; capacitance: 10 pins over at the slow
               corner and 4 at the typical, worst fanout38785/X 364.2 fF
               (at most 300) and the table SRAM's A_DOUT[13] 75.35 fF (at
               most 64), then buf_ram3 A_DOUT[13] 74.4 fF, buf_ram1 A_DOUT[12]
               71.1 fF and A_DOUT[53] 70.2 fF
   clocks      every item passes: clock pin slew 98.1 ps at most (limit
               150 ps, r20: 257.8 ps), the clk_core port skew in shift
               1.148 ns (limit 1.2 ns); failed only because the pending row
               kladno_chip:clocks had nothing under it
   drc         591 rules and density pass; failed only because the pending
               row kladno_chip:drc had nothing under it (r20: TV2.b and M2.j)
   lvs         27 of 27
   ir          VDD 0.555%, VSS 0.424% (at most 1.6%)
   power       66.69 mW on the workload at the slow corner
   record      figures differ from runs/signoff.csv, which holds run r17's
               (the run had no --record)

The worst path, from the BIST busy flag::

   u_core.u_mbist.busy$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)     4.814
   _050708_/Y (sg13g2_inv_1)                                5.628
   place29479/X (sg13g2_buf_4)                              6.070
   fanout38785/X (sg13g2_buf_1)   7 loads, 0.364 pF, slew 2.298   7.652
   place29478/X (sg13g2_buf_2)                              8.807
   ... four gates ...
   _094153_/Y (sg13g2_a21oi_2)                             12.705
   u_core.u_scheduler.u_arbiter.ram_addr[1]$_DFFE_PP_/D    12.793
   data required time                                      12.076
   slack                                                   -0.717

fanout38785 is a buffer that the second round's repair_design made to split
busy's net, whose twelve loads include eight antenna diodes from the first
round's antenna repair. It stands at (1924, 1610) beside one load and drives
loads at (1250, 1190) and (1640, 1495), 1.1 mm of wire for an sg13g2_buf_1;
the repair judged it on the placement estimate (-0.08 ns). Commits
``eff890d`` and ``8d084cb`` bar sg13g2_buf_1, sg13g2_buf_2 and the delay
cells while the ECO's repair_design runs (with the buffers barred alone it
took 27 sg13g2_dlygate4sd3_1 as fanout buffers on the same database; with
the delay cells barred too, its 19 fanout buffers were sg13g2_buf_4, repair
only, no routing). Commit ``5d444e0`` puts an sg13g2_buf_4 in front of an
SRAM DOUT pin that the ECO's margin check finds over its capacitance. Its
margin check on r22's eco.odb found no DOUT pin over, so the four DOUT pins
above came from the second round's own routing of the SRAM nets, which no
later round checks; the buffer insertion was exercised on that database with
two pins named by hand.
