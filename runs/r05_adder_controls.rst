Run r05: adder controls set a cycle ahead
=========================================

mac_cycle and negate_cycle of the clock update are now registers, set in
the idle first cycle of each step and advanced with the MAC count, and the
17-bit differences are held like the covariance sum (``make place``). The
testbench passes with bench_update_cycles 961 (limit 1,200).

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - synthesized cells
     - not recorded
     - 59,216
   * - WNS func / bist (ns)
     - -2.148
     - -0.245
   * - TNS func (ns)
     - -45.62
     - -1.55
   * - WNS shift (ns)
     - +6.034
     - +6.798
   * - failing endpoints
     - 59
     - 10
   * - utilization after placement
     - 46.5%
     - 46.2%

Placed timing is now within 5% of the clk_core period (no worse than
-0.43 ns) in func and bist, with scan flops, clock gates, 5% OCV and the
setup uncertainty in, and before any timing repair. All ten failing
endpoints start at the energy unit's window_cycle and end at its SRAM
enables and bank selects::

   PATH -0.245 u_core.u_energy.window_cycle[0] -> u_core.u_energy.ram_men[0]
   PATH -0.222 u_core.u_energy.window_cycle[0] -> u_core.u_energy.eread_bank[0]
   PATH -0.039 u_core.u_energy.window_cycle[0] -> u_core.u_energy.ram_addr[0]

They are left to the timing repair after the clock tree. The floorplan checks
passed, with the eight chains at 1,726 or 1,727 clk_core flops each, 137
clk_sample and 116 clk_spi flops.

Cells by unit (mapping with unit boundaries kept, 63,314 in total): lanes
12 x 2,489, scheduler 13,051, clock_update 7,184, energy_unit 6,133,
lane_bank 2,544, sample_buffer 1,873, registers and core 1,582, spi_slave
630, mbist 230, sample_capture 219.

.. image:: r05_placed.png
