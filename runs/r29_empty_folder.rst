Run r29: make signoff from an empty build folder
================================================

Run r29 is ``make signoff`` at commit ``beff373`` in a clean clone whose
build folder was a new, empty cache folder, at 8 threads. It started at
08:29 UTC and built every stage from the RTL. No source changed during the
run. Runs of other branches and the kit's extra DRC rules ran beside it.

Every stage's result is the same as run r26's. The synthesized netlist, all
eleven layout databases and the final netlist have the same SHA-1. The two
GDS files differ only in the time stamps of their library and structure
records: with those left out, both hash to
``45ab8b39d3312b25cc2a630a106faefb4633d99f`` over 23,048,285 records. Run
r26 took its synth-to-route stages from run r25's build folder, so r29 is
the run that shows the signed-off layout comes from the committed sources
alone.

Stages::

   synth    200 s        route    2,288 s
   place    412 s        eco      3,328 s; before -2.56 / hold -0.15 ns,
   cts      328 s                 after -0.23 / +0.10 ns (flow estimate)
   grt      3,669 s      eco2     3,005 s; after +0.06 / +0.10 ns
                         eco3     2,009 s; after +0.08 / +0.10 ns
                         final    133 s; setup +0.08 ns, TNS 0, hold +0.09 ns
                         gds      728 s

Sign-off of r29
---------------

The sign-off command (8 jobs, ``--record``, 13:00 to 14:30 UTC) ended
**SIGNOFF PASS**: 29 checks passed; not applicable: frozen, rebuilt,
levels, faults, record. Of its 133 figures all but one equal r26's, the
exception being the rtl check's simulation time (46.2 s against 40.9 s),
and runs/signoff.csv did not change. Excerpts::

   PASS  slack        57 of 57 items passed, 1386 s
   PASS  electrical   28 of 28 items passed, 1374 s
   PASS  clocks       33 of 33 items passed, 2962 s
   PASS  drc          3 of 3 items passed, 3428 s
   PASS  ir           2 of 2 items passed, 3666 s
   PASS  gatesim      24 of 24 items passed, 4406 s
   PASS  lvs          27 of 27 items passed, 4529 s
   PASS  mutants      2 of 2 items passed, 4677 s
   PASS  rtl          6 of 6 items passed, 5560 s
   SIGNOFF PASS kladno_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks beside it gave r26's figures: clock tree insertion
4.953 ns and skew 2.081 ns (FAIL, pending), utilization 51.70% (85,472
standard cells), gated flops 94.5%, idle 8.35% and partial 39.12% of full
load, and scan shift, four-state reset and BIST with planted faults
passing. So ``make signoff`` exits 1 on the clock tree check alone.

The kit's extra DRC rules were not part of the run. They ran beside it on
r26's GDS, which has r29's shapes: five of the six parts of the extra deck
ended with no item, and the sixth (extra0) had not ended after 5.7 hours
on one core when it was stopped. A later run of the same configuration on
r29's own GDS (``signoff run signoff/kladno_chip_extra_rules.toml --only
drc -j 6``, started at 14:55 UTC after r29 ended, beside layout
runs) ended all parts, extra0 after about 3 h 50 min::

   PASS  drc          3 of 3 items passed, 14186 s
         note: not counted: 653 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

So r29's layout is clean by the kit's main deck, density and extra rules.


``make views`` on r26's build folder (the same layout) wrote the hand-off
views and read each back, ending VIEWS PASS.
