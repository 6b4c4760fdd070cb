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

SIGNOFF_RESULT
