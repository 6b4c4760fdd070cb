Run r01: first full synthesis and placement
===========================================

The whole chip was synthesized at full size with 16 lanes and placed on the
designed floorplan (``make ci-flow place``). It was the first run of the full
RTL through the flow, and it set the lane count and the size of the outline.

Size
----

Synthesis gave 65,761 cells and 1.08 mm2 flat (``build/flow/synth_stat.txt``),
against the planned 31,000 cells and 0.75 mm2. A second mapping that keeps the
unit boundaries (71,139 cells in total) gave the share of each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - lanes (16 x 2,481)
     - 39,696
     - 19,000
   * - scheduler
     - 10,667
     - 2,500
   * - clock_update
     - 7,004
     - 3,000
   * - energy_unit
     - 6,249
     - 2,000
   * - lane_bank
     - 3,142
     - in the lanes
   * - sample_buffer
     - 1,702
     - 1,200
   * - reg_file and spi_slave
     - 2,194
     - 1,200
   * - mbist, sample_capture
     - 450
     - 1,800

Flops are 11,882 of the cells and 54% of the area. A lane holds 487 of them
(input register, next cell, current cell, pipeline, accumulators and holding
registers), which is most of the gap to the planned 1,190 cells. The scheduler
is large because its quadratic form is exact at 49 bits.

Decision: LANES = 12. At about 2,400 cells a lane, 12 lanes give about 56,000
cells, the value within 12 to 16 nearest the planned 31,000, and below the
specification's ceiling of 62,000. The core was enlarged from 1.94 mm to 2.2 mm
square for this run, because the planned core would have been 56% full before
scan and the clock tree.

Timing
------

Slow corner, 5% OCV, ideal clocks, after detailed placement:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
   * - func
     - -4.298
     - -321.08
   * - bist
     - -4.298
     - -321.08
   * - shift
     - +6.013
     - 0.00

::

   Endpoint: u_core.u_scheduler.u_walk.u_form.form[44]$_DFFE_PN0P_
   ...
     2    0.010    0.169    0.191    8.914 v _080315_/Y (sg13g2_nand3_1)
   ...
                                    12.502   data arrival time

The worst paths by unit were the walk engine's 49-bit quadratic-form update
(141 endpoints, -4.30 ns, about 60 gates in series), the clock update's step
decode into its 64-bit accumulator (about 100 endpoints, -1.97 ns), two BIST
collar groups behind buf_ram4's DOUT (-0.63 ns, DOUT arrives at 6.76 ns) and
one energy-unit path (-0.15 ns). The mapped adders were already parallel
prefix, so the fix is in the RTL: the walk's form update and the clock
update's decode are pipelined.

Checks
------

``scripts/check_floorplan.tcl`` passed: utilization 45.6%, nine SRAMs R0 or MX
inside the core, 100 um pin channels, no cell inside the 10 um halos, six soft
blockages at the channel mouths, 50 pads on their sides (11, 11, 14, 14),
signals on Metal2 to Metal5 and 1,512 SRAM supply pins on the grid.
check_power_grid passed on VDD and VSS. Nothing was routed, so no overflow,
DRC or hold figure exists for this run.

.. image:: r01_placed.png
