Run r04: covariance sum held, adder control still combinational
===============================================================

The covariance sum of the clock update was registered in the idle first
cycle of each step. Synthesis then mapped the update's 32-bit accumulator
halves as a ripple of two-input gates, and the count compare that enables
the MAC's operand fanned out to all 64 adder inputs from a single nor3_1
without a timing repair at this stage.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - WNS func / bist (ns)
     - -0.601
     - -2.148
   * - TNS func (ns)
     - -12.90
     - -45.62
   * - WNS shift (ns)
     - +6.438
     - +6.034
   * - utilization after placement
     - not measured
     - 46.5%

::

   3  0.017  0.115  0.369  0.369 v u_core.u_update.count[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1  0.074  1.450  1.196  2.023 ^ _58790_/Y (sg13g2_nor3_1)
   1  0.093  0.865  0.716  3.196 v _76913_/Y (sg13g2_nand2_1)
   ...
                     0.000 10.202 v u_core.u_update.accumulator_high[30]$_DFFE_PN0P_/D

Of the 59 failing endpoints, 33 start at the update's count, 16 at its
difference select (-0.28 ns at worst, through the 17-bit differences) and 10
at the energy unit's window_active (-0.16 ns at worst, into the SRAM enables
and bank selects). The fix that followed sets mac_cycle and negate_cycle one
cycle ahead as registers and holds the differences like the covariance sum
(run r05). The floorplan checks passed on this database, with the eight
chains at 1,723 or 1,724 clk_core flops each.
