Run r02: twelve lanes, pipelined walk
=====================================

The chip was rebuilt with LANES = 12, the walk engine's quadratic form split
into three carry-selected parts with registered moves, four-bit groups in the
BIST collars, and unit clock gates in the energy unit and the clock update
(``make place``).

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (16 lanes)
     - r02 (12 lanes)
   * - synthesized cells
     - 65,761
     - 59,005
   * - cell area (mm2)
     - 1.08
     - 0.96
   * - WNS func / bist (ns)
     - -4.298
     - -1.193
   * - TNS func (ns)
     - -321.08
     - -77.95
   * - WNS shift (ns)
     - +6.013
     - +6.436

Cells by unit in r02 (mapping with unit boundaries kept, 63,089 in total):
lanes 12 x 2,489, scheduler 13,051, clock_update 6,959, energy_unit 6,133,
lane_bank 2,544, sample_buffer 1,873, registers and core 1,582, spi_slave 630,
mbist 230, sample_capture 219.

::

   Endpoint                               Delay   Delay   Slack
   u_core.u_update.accumulator_low[30]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    8.21    9.40   -1.19 (VIOLATED)

The walk no longer appears among the failing paths. The clock update's step
decode into its 64-bit accumulator is now the worst path (-1.19 ns). The rest
of the failing endpoints in the report lie in spi_slave, sample_capture and the
sample reset synchronizer. They were not analysed in this run. Placed timing is
therefore not within 5% of the period (WNS no worse than -0.43 ns), and the
next fix is to register the clock update's decoded step. The routed figures
(clock tree, hold, overflow, DRC) do not exist yet.

.. image:: r02_placed.png
