Run r26: closure run with hold judged on the functional data pins
=================================================================

Run r26 is ``make signoff`` at commit ``0d9047a`` in a clean clone, at 8
threads. Its build folder was a new cache folder into which run r25's
results from synth to route were copied with their source stamps (r25
built them at ``93a3d83``). Those stages have the same sources at both
commits, so make took them as up to date and built the three ECO rounds,
the final, seal ring and GDS stages from r25's routed database, then ran
the sign-off command (8 jobs, ``--record``) with the project's checks
beside it. While the GDS stage ran, the clone was fast-forwarded to
``638c5ec``, which only takes the slack row out of the pending list, so the
sign-off command ran at ``638c5ec``. No flow source changed during the run.

Run r27, ``make gds`` at ``0d9047a`` in an empty build folder, ran beside
r26 and was stopped after global routing to free the cores. Its synthesized
netlist and its floorplan, power grid, placement, clock tree and both
global route databases are byte-identical (SHA-1) to r25's, so r26's inputs
are those that an empty build folder gives, up to global routing. Detailed
routing was not compared, and r26 is not itself a run from an empty build
folder.

What changed against r25
------------------------

The useful-skew step of each ECO round judges a register's room for hold on
its functional data pins only, and leaves the scan input to the hold repair
(commit ``7ad9bfd``). In r25 it judged the worst data pin, the scan input
included, and so never gave accumulator_high[30] a clock cell (0.179 ns of
hold against the 0.18 ns that an sg13g2_buf_1 needs). In r26 both of r25's
failing endpoints got a cell in every round::

   eco   useful skew u_core.u_update.accumulator_high[30]: capture 0.020,
         launch 2.033, hold 0.324 ns, clock 3.743 ns: sg13g2_buf_1
   eco   useful skew u_core.u_energy.energy_step[30]: capture -0.168,
         launch 5.352, hold 0.333 ns, clock 3.783 ns: sg13g2_dlygate4sd2_1

Stages (ECO figures are the flow's: setup WNS / TNS / hold WNS, slow and
fast corners with the flow's parasitics)::

   eco    4,400 s; before -2.56 / -48.85 / -0.15 ns, 342 slew, capacitance
          and fanout violators; 2 port registers moved; 80 useful-skew
          cells; 10 clock gate enable path cells; after the repair -0.23 /
          -1.38 / +0.10 ns (estimate); 742 cells new, resized or moved,
          1,558 nets routed again; 75 antenna violations, 5, then 0
   eco2   3,381 s; before -0.11 / -0.52 / -0.19 ns, 32 violators; 3 port
          registers moved; 95 useful-skew cells; after +0.06 / 0.00 /
          +0.10 ns; 246 cells, 527 nets; 9 antenna violations, 1, then 0
   eco3   1,897 s; before +0.03 / 0.00 / +0.04 ns, 23 violators; no port
          register outside its window; 66 useful-skew cells; after +0.08
          / 0.00 / +0.10 ns; 97 cells, 197 nets; 1 antenna violation, then 0
   final  113 s; on the extracted layout setup +0.08 ns, TNS 0.00 ns,
          hold +0.09 ns
   gds    628 s

The stage times include load from r27 and other runs beside r26 (r25's
rounds took 2,709, 2,662 and 1,235 s). The flow's final report lists one
fanout violation, u_arbiter.read_data[2] with 10 loads against 8, of which
six are antenna diodes that the last two rounds' antenna repair added; the
sign-off command does not count antenna diodes as fanout and reads 4.

Sign-off of r26
---------------

The sign-off command (8 jobs, ``--record``, 05:30 to 06:57 UTC) ended
**SIGNOFF PASS**: 29 checks passed; not applicable: frozen, rebuilt,
levels, faults, record (22 figures written to runs/signoff.csv). The kit's
extra DRC rules were not part of it (``decks.extra_rules = false``).
Excerpts::

   PASS  slack        57 of 57 items passed, 517 s
         setup/func/slow_1p08V_125C: 0.079084 ns, u_core.u_update.
           multiplicand[0] to u_core.u_update.accumulator_low[0]
         hold/func/slow_1p08V_125C: 0.21963 ns
   PASS  electrical   28 of 28 items passed, 511 s
   PASS  clocks       33 of 33 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 3305 s
   PASS  lvs          27 of 27 items passed, 4330 s
   PASS  gatesim      24 of 24 items passed, 4383 s
   PASS  mutants      2 of 2 items passed, 4485 s
   SIGNOFF PASS kladno_chip: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

.. list-table:: Timing, sign-off command (WNS in ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func, bist
     - +0.079
     - +3.329
     - +5.063
     - +0.220
     - +0.167
     - +0.091
   * - shift
     - +5.079
     - +7.745
     - +8.100
     - +0.220
     - +0.167
     - +0.091

Other figures (sign-off command):

- clk_core port registers: spi_ready 0.143 ns from the mean at the slow
  corner in func and bist (limit 0.5 ns; r25 0.270 ns), 0.159 ns typical,
  0.157 ns fast; in shift group_mismatch[12] 0.798 ns slow (limit 1.2 ns).
  clk_sample and clk_spi pass. Clock pin slew 122.3 ps at most (limit 150
  ps). Mean clk_core arrival 3.584 ns at the slow corner; the command's
  clock skew figure 2.145 ns.
- Electrical: every item passes at every corner and mode.
- IR drop: VDD 0.555% (6.00 mV), VSS 0.424% (4.58 mV), limit 1.6%.
- Power on the workload (slow corner): 66.67 mW, of which clock 23.70 mW.
- DRC: 591 KLayout rules and density, 0 markers. LVS: 703,702 instances,
  82,868 nets, 34 ports compared. Routing: 0 router violations, 0 opens,
  0 shorts, 6.33 m of wire.
- 62,442 cells synthesized, 85,472 placed; utilization 51.70%; die
  8,488,540 um^2.

The project's checks (``make checks`` inside ``make signoff``): scan shift
passes on all 8 chains; four-state reset passes on the RTL and the final
netlist; clock_tree fails (clk_core insertion 4.953 ns, limit 3.5; skew
2.081 ns, limit 0.6; earliest sink 2.871 ns), as on every run before, and
stays in the pending list; utilization 51.70% of the core (85,472 standard
cells), limit 52%; gated flops 94.5%; power ratios pass: idle 8.35% (5.335
mW), partial 39.12% (24.981 mW) of 63.859 mW, clock tree 22.827 mW (35.7%)
of full load; memory BIST passes clean and reports a planted fault in
buf_ram4, energy_ram1 and the table at all 8 starts. ``make signoff``
therefore ended with a failure status from its checks step.

.. list-table:: r25 and r26
   :header-rows: 1

   * - item
     - r25
     - r26
   * - setup, slow corner
     - -0.072 ns, 2 endpoints
     - +0.079 ns
   * - hold, fast corner
     - +0.091 ns
     - +0.091 ns
   * - spi_ready port skew, slow
     - 0.270 ns
     - 0.143 ns
   * - clock tree insertion / skew
     - 4.953 / 2.068 ns
     - 4.953 / 2.081 ns
   * - standard cells, utilization
     - 85,316, 51.67%
     - 85,472, 51.70%
   * - verdict
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS

The final layout is runs/r26_final.png (drawn from final.def by the flow's
image script).

Not run or not finished
-----------------------

- The kit's extra DRC rules: a run on r25's GDS (``signoff run
  signoff/kladno_chip_extra_rules.toml --only drc``) started at 02:36 UTC
  beside r26 had not ended when this record was written; none ran on r26's
  GDS.
- No ``--release`` run was made on r26.
- Hand-off views (``make views``) were not made from r26.
