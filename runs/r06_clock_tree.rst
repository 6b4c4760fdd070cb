Run r06: first clock tree
=========================

The clock tree was built on the r05 placement (``make cts``) in three
tries. The figures below are OpenSTA's clock latency report on placement
parasitics at the slow corner, from the clk_core pad to every clk_core sink.

.. list-table::
   :header-rows: 1

   * - try
     - clock gates
     - buffer distance
     - insertion, max (ns)
     - earliest sink (ns)
     - skew (ns)
   * - 1
     - moved to the root at channel B
     - 100 um
     - 4.40
     - 0.84 (buf_ram2 A_CLK)
     - 3.56
   * - 2
     - beside their branches, where the placer put them
     - 100 um
     - 4.39 (scheduler flop in the worst setup skew pair)
     - not recorded (the table SRAM's A_CLK at 1.60)
     - not recorded
   * - 3
     - beside their branches
     - 200 um
     - 4.01
     - 0.81 (buf_ram2 A_CLK)
     - 3.21
   * - 4 (tree only, no repair)
     - beside their branches
     - 400 um
     - 3.60
     - 0.77 (buf_ram2 A_CLK)
     - 2.83
   * - 5 (tree only, no repair)
     - beside their branches
     - 800 um
     - 3.48
     - 0.78 (buf_ram2 A_CLK)
     - 2.71

The latest sinks are the scheduler's flops. The tree builder gave the
scheduler's gated net (1,538 sinks) an H-tree with a buffer every wire
segment, so a leaf sits 14 buffers below the gate::

   0.286 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
   0.927 ^ clkbuf_0_core_clk_core/X (sg13g2_buf_16)
   1.705 ^ clkbuf_leaf_2_core_clk_core/X (sg13g2_buf_16)
   2.042 ^ u_core.u_scheduler.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
   2.205 ^ clkbuf_0_u_core.u_scheduler.gated_clk/X (sg13g2_buf_16)
   ...
   4.009 ^ u_core.u_scheduler.u_walk.table_req$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

The earliest sinks are the SRAM clock pins. The tree builder put the nine
SRAMs and the 24 clock gates on one macro tree of 41 sinks and balanced the
SRAM pins against the gates' inputs, not against the flops below the gates.
Moving the gates to the root did not improve the latest sink. With buffers every 200 um
the scheduler's leaves came 0.4 ns earlier.

After the third try, timing repair at both corners gave a setup WNS of
+0.10 ns and a hold WNS of +0.06 ns on placement parasitics, with 2,316 hold
buffers, most on scan paths between gated branches. Utilization including
the tree and repair cells is 50%.

Tries 4 and 5 built the tree alone on the same placement, without the
repair, to see how far longer unbuffered segments shorten the scheduler's
branch. The flow still uses try 3, which the global route of this run
started from.

Insertion (target 3.5 ns) and skew (target 0.6 ns) both miss. The SRAM clock
pins need a delay that brings them to their capture flops' arrival, and the
scheduler's tree needs fewer levels. These are the next work on the tree and
stand in the pending list.
