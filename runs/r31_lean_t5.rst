Runs r28 to r32: the table-write fixes in layout
==================================================

These runs take the RTL fixes of design review cases T2, T3 and T5 (third
reading) from RTL to layout. None of them has reached the sign-off command
yet, so main keeps the signed-off RTL and its four faults, as the pending
list says.

Run r28: the counted-lane record
--------------------------------

Run r28 built branch ``review-fixes``, whose T5 fix keeps a record of the
group lanes that each confirming channel has counted (152 flops, 6,898
energy-unit cells against 6,076). The grt stage stopped in its hold repair::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: grt.tcl, 113 GRT-0232

The first global route had no overflow (21.84% usage, after 35 extra
iterations against r25's 17). The report written at the stop lists five
gcells one track over, at the pin registers of sample buffer banks 2 and 3.
The incremental global routes inside ``repair_timing -hold`` stop on any
overflow unless ``global_route -start_incremental`` is given
``-allow_congestion``. A first probe put the flag on ``-end_incremental``
only, which comes after the repair, and stopped at the same place.

Two changes followed on branch ``lean-t5``:

- The grt stage passes ``-allow_congestion`` to both incremental calls and
  counts the gcells still over capacity after the last one in its log.
  Detailed routing and the sign-off DRC judge the result.
- T5 is fixed without a record. The group's first counted step writes all
  of lanes 0 to 8 of its slot, 0 in each neighbour left out, which costs 22
  cells (6,098 energy-unit cells). The specification, the model, the update
  run's late-neighbour case and the ellipse run's confirm check follow it.
  Each new check fails on the record's RTL, and the branch passes bench,
  coverage (98.89% lines, 97.99% branches) and mutants (26 of 30, 17 of
  20).

Run r30 (the record's RTL with the first change, ``make signoff`` from an
empty build folder) was stopped in its clock tree stage when the lighter T5
fix was ready.

Run r31: the lighter T5 fix
---------------------------

Run r31 is ``make signoff`` on branch ``lean-t5`` at ``8d47a92`` from an
empty build folder (the bench and model commits that followed were pulled
into its clone before any stage that reads them). Synthesis gives 67,153
cells in the unit table, 41 fewer than r26's netlist, and 2,776 um^2 more
area (1,008,152 against 1,005,375 um^2).

=================  ===============  ===============
stage              r25 and r29      r31
=================  ===============  ===============
placed area        2,299,759 um^2   2,306,855 um^2
hold buffers, cts  2,300            2,595
after the tree     setup +0.06 ns   setup -0.46 ns, TNS -2.31 ns
first global route 0 overflow       0 overflow, 38 extra iterations
hold before repair -0.774 ns        -1.554 ns, TNS -345.3 ns
=================  ===============  ===============

The hold repair in the grt stage had not ended after 2 h 10 min and was
stopped. Its worst endpoint is table_ram's A_ADDR[4]. The same path with
placement estimates after the tree has +0.127 ns of hold. Routed globally
(a probe on r31's first global route), the leaf that drives table_ram's
A_CLK is an sg13g2_buf_4 with 8 loads, 4 of them antenna diodes, and
0.325 pF against 0.117 pF estimated, so the pin sees 1.107 ns of slew and
the macro's hold time rises from 0.426 to 1.151 ns::

   8  0.325  0.083  0.113  2.356 ^ clkbuf_leaf_1_clk_core_free34497/X (sg13g2_buf_4)
             1.107  0.435  2.792 ^ u_core.u_scheduler.u_table_ram.u_macro/A_CLK
                    1.151  3.908   library hold time
                          -1.466   slack (VIOLATED)

The ECO rounds size up the drivers of SRAM clock pins over 0.3 ns and then
0.18 ns of extracted slew, so the delay cells that the hold repair adds
against such a pin are not needed once the layout is routed.

Runs r32 and x33
----------------

Run r32 (``make signoff`` on ``lean-t5`` at ``4a1af31`` from an empty build
folder) made every driver of an SRAM clock pin over 0.18 ns on the global
routes an sg13g2_buf_16 before the grt stage's repairs. Three leaf drivers
qualified, the pins having 0.53 to 1.34 ns of slew at the slow corner::

   SRAM clock pin u_core.u_scheduler.u_table_ram.u_macro/A_CLK: slew 1.337 ns,
     driver clkbuf_leaf_1_clk_core_free34497 (sg13g2_buf_4)
   SRAM clock drivers sized up: 3
   worst slack min -1.30
   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 156 EST-0104

The hold moved only from -1.55 to -1.30 ns, since the long wire rather
than its driver carries most of the slew (leaf_1 runs from y = 1,899 to
2,487 um along the pin edges of buf_ram2, buf_ram3, buf_ram4 and
table_ram). The estimate of the resized drivers inside the incremental
global route then stopped repair_design, and the change was taken out
again (``7034678``).

Trial x33 took r31's placement (same sources) and gave each SRAM's clock
pins on one net an sg13g2_buf_8 of their own after the tree, just outside
the macro's halo (15 buffers, branch ``sram-clock-trial``). The tree stage
then inserted 2,629 hold buffers (r31: 2,595) with setup at -0.46 ns as
in r31. The grt stage's hold repair started at -0.924 ns (TNS -219.1 ns,
u_table_ram A_DIN[17]), against r31's -1.554 ns and r29's -0.774 ns
(TNS -112.5 ns). Its repair had not ended after 1 h 40 min, when the trial was stopped. A
leaf per SRAM in the tree itself, or a grt stage that leaves SRAM input
hold to the ECO rounds, which repair it on extracted parasitics, are the
candidates for the next run.
