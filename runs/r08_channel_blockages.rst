Run r08: channels kept free of logic, first detailed route
=========================================================

Run r07 left 27,019 units of global-route overflow, almost all of it in
zero-capacity gcells over the SRAM spine. The placer had put logic into
channels A, B and C, and nets between two channels, or between a channel and
the rest of the core, had no vertical path except over the macros. The cause
and the fix were judged with one global-route iteration and congestion
allowed, on placed databases:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow, one iteration
     - cells in the channels
   * - placement of r06 and r07 (soft blockages at the mouths only)
     - 24,083
     - 4,126 (after the tree)
   * - soft blockages over the whole channels, ties after placement
     - 9,288
     - 437 buffers and 774 ties

The remaining overflow of the one-iteration judge lay on nets of repair
buffers that had been placed in two channels. The router could take them out
through the mouths, so a full global route was run rather than a further
floorplan change.

Changes (commit ``8b93b5c``):

* flow/floorplan.tcl: one soft blockage over each channel and both its mouths,
  in place of the two mouth blockages.
* flow/place.tcl: tie cells are added after global placement, so the ties of
  the A_BM and A_BIST_BM pins stay by their pins.
* flow/grt.tcl: an sg13g2_antennanp beside every SRAM input whose net is not
  tie-driven and beside every cell input that an SRAM output drives (2,223
  diodes); no setup repair at global route, because an earlier try strung 50
  rebuffer cells on one lane path (-1.18 ns after legalization).
* flow/place.tcl, cts.tcl, grt.tcl: test_mode is freed from its case analysis
  while repair_design runs, so its own net is buffered.

Results, full chip at 8 threads::

   global route: 13 extra iterations, 94 s
   Total          4023560        740219           18.40%             0 /  0 /  0
   detailed route: 933 s
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5392860 um.
   Total number of vias = 567820.
   antenna violations after routing: 19

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - global-route overflow
     - 27,019 (one iteration, stopped)
     - 0
   * - detailed-route violations
     - not routed
     - 0 after five iterations
   * - setup / hold after the tree (placement estimate)
     - +0.10 / +0.06 ns
     - +0.06 / +0.08 ns
   * - setup / hold at global route (no setup repair)
     - not reached
     - -1.21 / +0.02 ns
   * - clk_core insertion / skew (scripts/clock_tree.tcl, cts.odb)
     - 3.98 / 2.43 ns
     - 3.705 / 2.158 ns

The run stopped after routing. The antenna repair could not place its diodes
(DPL-0036), because the fill cells already held every free site, so no routed
database, extraction, GDS or sign-off came from it. flow/route.tcl now removes
the fill cells before antenna repair and places them again afterwards. The
next run (r09) also carries the clock balancing of flow/clock_balance.tcl.
