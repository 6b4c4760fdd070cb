Run r03: scan flops and a registered update decode
==================================================

Every flop was swapped for its muxed-D scan twin at the floorplan, and the
eight chains were stitched after global placement (``make place``). The clock
update's step decode was registered, so each of its steps now spends one
idle cycle first. The flow now repairs against the flow constraints, in which
scan_en is left free.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - WNS func / bist (ns)
     - -1.193
     - -0.601
   * - TNS func (ns)
     - -77.95
     - -12.90
   * - WNS shift (ns)
     - +6.436
     - +6.438
   * - failing endpoints
     - 110
     - 55
   * - bench_update_cycles
     - 779
     - 960

The failing endpoints in r02 were 106 paths from the update's step register,
three from its multiplicand and one inside a BIST collar. In r03 the update's
step decode is gone from the list. The worst path now starts at gain_index and
runs through the two 27-bit adds of the covariance term into the operand bus::

   PATH -0.601 u_core.u_update.gain_index[0] -> u_core.u_update.multiplicand[56]
   PATH -0.376 u_core.u_update.gain_index[0] -> u_core.u_update.accumulator_high[24]
   PATH -0.030 u_core.u_energy.window_active -> u_core.u_energy.last_block[12][4]

The covariance sum was therefore moved into the idle first cycle of each
step (run r04). Utilization and the floorplan checks were not run on this
database.
