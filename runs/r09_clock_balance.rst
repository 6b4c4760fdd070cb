Run r09: clock balancing, first extraction
==========================================

Run r09 is r08 with flow/clock_balance.tcl after the tree and the fill cells
freed before antenna repair (commit ``78df60e``, before the prefix adders of
the clock update). It is the first run with a routed database, so the first
with extracted parasitics.

The tree builder balances every gated branch on its own. On r08 the SRAM
clock pins came first at 1.55 ns, the ungated flops at 2.2 to 2.5 ns and the
scheduler's gated flops last at 3.2 to 3.7 ns, and the clk_core pad drove the
two roots, 1.2 mm away, with 0.72 ns of slew. The balancing step puts a
buffer beside the pad, delays every group (the flops below each gate, the
ungated root, each SRAM clock pin) to the latest group's median arrival, and
then lifts early leaves. scripts/clock_tree.tcl on the database after the
tree and repair, placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - clk_core insertion (limit 3.5 ns)
     - 3.705 ns
     - 3.901 ns
   * - clk_core skew (limit 0.6 ns)
     - 2.158 ns
     - 0.737 ns
   * - hold buffers after the tree
     - 2,574
     - 2,503
   * - chain buffers of the balancing
     - none
     - 258 in groups, 105 at leaves

Leaves on long wires inside a group come up to 0.5 ns after the group and
cannot be hurried, so they set both remaining misses. Trying 800 um between
tree buffers lowered the group medians by 0.2 ns but widened the skew to
0.87 ns, and repeaters every 300 um on clock wires made every branch later,
so neither was kept.

Routing gave no violations after antenna repair. Extraction with the kit's
rules, flow constraints, both corners::

   before the ECO:
   tns max -5.31
   worst slack max -0.63
   worst slack min -0.14

The ECO's setup repair reached -0.458 ns; the 17 endpoints left were the
DOUT paths into the BIST collars. With the SRAM clock pins level with the
flops those paths lost the 0.75 ns that the early SRAM clock of r08 had given
them, and the capture registers sit at the channel mouths. Run r10 keeps the
SRAM clock pins 0.8 ns ahead.

The ECO's incremental detailed route failed twice. Reading the routed
database back, the router stopped on its own off-grid accesses to SRAM and
pad pins (DRT-1010, 49 nets). With those nets unrouted it then kept about
700,000 violations after two iterations and was stopped. The ECO now routes
the whole layout again from a new global route.

Global route of this run also showed a setup miss of -1.2 ns on the clock
update's accumulator (booth_previous to accumulator_low, a mapped ripple
carry), which the RTL fixes with prefix adders from run r10.
