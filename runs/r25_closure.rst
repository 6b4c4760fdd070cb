Run r25: closure run with earlier taps for port registers and useful skew
========================================================================

Run r25 is a whole run in a clean clone of the repository with an empty
build folder (a new cache folder), at 8 threads. ``make
build/flow/routed.odb`` ran at commit ``93a3d83`` from 20:32 to 22:09 UTC
(synth to route). The clone was then fast-forwarded to ``7440472``, which
changes only the ECO script and the specification, and ``make signoff``
started at 22:09: make found synth to route up to date, since their sources
are the same at both commits, and built the three ECO rounds, the final,
seal ring and GDS stages, then ran the sign-off command (8 jobs,
``--record``) and the project's checks beside it. While the second ECO round
ran, the clone was fast-forwarded to ``2766922``, whose ECO script lets the
useful-skew step take the largest allowed cell when no cell reaches its
margin, so the third round ran from that script and the first two from
``7440472``'s. Before the sign-off command started, the clone was
fast-forwarded to ``4e30377``, which takes the electrical and clocks rows
out of the pending list and changes no flow source. So r25 is one ``make
signoff`` from an empty build folder, but its third ECO round ran from a
later ECO script than its first two.

``make signoff`` runs the project's checks through its own ``make checks``,
which found the ECO script newer than the rounds' layouts and began to build
the first round again at 00:13. It was stopped at 00:58, in that round's
detailed route, before it wrote any layout (eco.odb kept its time of 22:54),
and the checks were run by hand on the run's layout with ``make -o`` for
each round and the final database. The stopped round had already written
its log over the first round's; the first round's figures below were read
from that log while the run went on. ``make signoff`` itself therefore
ended with a failure status from its checks step, while the sign-off
command ran to its end.

What changed against r24
------------------------

Each ECO round now

- moves a clk_core register on a port path (spi_ready, through spi_miso's
  enable; the first and last flops of scan chains 0 to 5) that is later than
  the mean clock arrival by more than 0.30 ns (func) or 0.90 ns (scan ports)
  to the deepest net above its leaf, through buffers only, whose loads
  arrive within that window;
- after the setup repair, gives a register still short of the repair's
  margin plus 0.15 ns a clock buffer or delay cell of its own (useful skew),
  where its launched paths keep the delay plus 0.10 ns of setup slack, its
  data pins the fast-corner delay plus 0.10 ns of hold slack, and its clock
  stays inside the tree's latest arrival;
- sizes up or buffers the cells on the worst path to any clock gate's
  enable that is short of that margin, since the setup repair leaves
  gating checks alone (run r24f: the SPI request register to the energy
  unit's gate stood at -0.11 ns from the second round to the end).

Trial before the run: the third round of r24f again with this script
(without the gating-path step; 6 threads) took the port registers from
+0.628 ns (spi_ready) and +1.412 ns (group_mismatch[2]) to +0.196 and
+0.868 ns at most, read with the late derate on the extracted layout, and
with the gating-path step the flow's routed setup from -0.13 to -0.06 ns.

Stages::

   synth       185 s
   place       403 s
   cts         292 s
   grt         2,915 s; setup -1.21 ns, TNS -96.05 ns, hold -0.23 ns after
               the repair (as r23 and r24)
   route       1,996 s
   eco         2,709 s; before: setup -2.56, TNS -48.85, hold -0.15 ns, 342
               violators; 2 port registers moved, 70 useful-skew buffers,
               10 gating-path cells; after the repair -0.29 / -1.91 /
               +0.10 ns (estimate); 731 cells new, resized or moved, 1,541
               nets routed again; 73 antenna violations, 4, then 0
   eco2        2,662 s; before: -0.33 / -0.90 / -0.19 ns, 30 violators; 3
               port registers moved (spi_ready again, from +0.431 ns), 62
               useful-skew buffers; after the repair -0.25 / -0.42 /
               +0.10 ns; 202 cells, 458 nets; 5 antenna violations, 1, then 0
   eco3        1,235 s; before: -0.23 / -0.44 / +0.06 ns, 21 violators; no
               port register outside its window; 31 useful-skew buffers;
               after the repair -0.05 / -0.08 / +0.10 ns; 50 cells, 144
               nets; 0 antenna violations
   final       108 s; the flow's report on the extracted layout: setup
               -0.07 ns, TNS -0.13 ns, hold +0.09 ns; no slew, capacitance
               or fanout miss outside the pads
   gds         717 s

Port registers on the final layout (the flow's constraints with the late
derate, extracted, slow corner; sign-off reads about 5% less): spi_ready
+0.284 ns from the mean (r24f +0.628 ns), scan ports +0.844 ns at most
(group_mismatch[12] and [10]; r24f group_mismatch[2] +1.412 ns).

The two worst setup endpoints in the flow's final report are the clock
update's accumulator_high[30] (-0.072 ns, from multiplier[0]) and the energy
unit's energy_step[30] (-0.063 ns, from square_carry[2]). In every round the
useful-skew step found no cell for accumulator_high[30], whose data pins
have 0.179 ns of hold slack, below the 0.18 ns that an sg13g2_buf_1 needs
(0.08 ns at the fast corner plus 0.10 ns); energy_step[30] (0.230 ns of hold)
got an sg13g2_buf_1 in the third round only, as the first two rounds' script
took no cell when none reached the margin. The hold limit reads the worst of
all data pins, the scan input included, whose hold the hold repair could
mend without touching the functional path; that is not done.

Sign-off of r25
---------------

The sign-off command (8 jobs, ``--record``, started by ``make signoff`` at
00:13 UTC) ended **SIGNOFF OPEN**: 28 checks passed; open: slack; not
applicable: frozen, rebuilt, levels, faults, record (22 figures written to
runs/signoff.csv). Its longest check was rtl (5,144 s). Excerpts::

   OPEN  slack        55 of 57 items passed, 758 s
         fail setup/func/slow_1p08V_125C: -0.071543 ns (at least 0),
           u_core.u_update.multiplier[0]$_DFFE_PN0P_/Q to
           u_core.u_update.accumulator_high[30]$_DFFE_PN0P_/D;
           2 of 22930 endpoints miss, by 0.1345 ns in all
         fail setup/bist/slow_1p08V_125C: the same
   PASS  electrical   28 of 28 items passed
   PASS  clocks       33 of 33 items passed
   PASS  drc          3 of 3 items passed, 4104 s
   PASS  lvs          27 of 27 items passed, 4891 s
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed, 5144 s

Figures (sign-off command):

- Setup, func and bist: -0.072 ns slow (2 endpoints, 0.134 ns in all),
  +3.263 ns typical, +5.051 ns fast; shift: +5.100 ns slow.
- Hold, every mode: +0.207 ns slow, +0.161 ns typical, +0.091 ns fast.
- clk_core port registers: spi_ready 0.270 ns from the mean at the slow
  corner in func and bist (limit 0.5 ns; r24 0.586 ns), 0.233 ns typical,
  0.203 ns fast; in shift group_mismatch[12] 0.804 ns (limit 1.2 ns; r24
  group_mismatch[2] 1.339 ns). clk_sample and clk_spi pass. Clock pin slew
  121.6 ps at most (limit 150 ps). Mean clk_core arrival 3.579 ns at the
  slow corner; the command's clock skew figure 2.130 ns.
- Electrical: every item passes at every corner and mode.
- IR drop: VDD 0.555% (6.00 mV), VSS 0.424% (4.58 mV), limit 1.6%.
- Power on the workload (slow corner): 66.66 mW, of which clock 23.70 mW.
- DRC: 591 KLayout rules and density, 0 markers. LVS: 703,910 instances,
  82,753 nets, 34 ports compared. Routing: 0 router violations, 0 opens,
  0 shorts, 6.33 m of wire.

The project's checks (``make -o build/flow/eco.odb -o build/flow/eco2.odb
-o build/flow/eco3.odb -o build/flow/final.odb checks``, 00:58 to 01:28 UTC,
beside the sign-off command): scan shift passes on all 8 chains; four-state
reset passes on the RTL and the final netlist; clock_tree fails (clk_core
insertion 4.953 ns, limit 3.5; skew 2.068 ns, limit 0.6; earliest sink
2.885 ns); utilization 51.67% of the core (85,316 standard cells), limit
52%; gated flops 94.5%; power ratios pass: idle 8.37% (5.342 mW), partial
39.12% (24.980 mW) of 63.849 mW; memory BIST passes clean and reports a
planted fault in buf_ram4, energy_ram1 and the table at all 8 starts.

The final layout is runs/r25_final.png (drawn from final.def by the flow's
image script).

Trial r25t: one more round with the scan input's hold left to the hold repair
------------------------------------------------------------------------------

After r25, the useful-skew step judges a register's room for hold by its
functional data pins only, and leaves the scan input to the hold repair.
Run r25t takes r25's third-round layout as the input of one more round with
that script (8 threads), then the final stage. accumulator_high[30] (0.324 ns
of hold on its functional pin) got an sg13g2_buf_1 and energy_step[30] an
sg13g2_dlygate4sd1_1; 29 useful-skew cells in all; after the repair +0.06 ns
on the estimate; 0 antenna violations. The flow's report on the extracted
final layout: setup +0.04 ns, TNS 0.00 ns, hold +0.09 ns, no slew,
capacitance or fanout miss outside the pads (r25: -0.07 ns, where sign-off
read -0.072 ns). This is a trial of the script on a fourth round, not a
sign-off run: the sign-off command was not run on it, and a whole run,
whose third round is the last, has not been made with it.
