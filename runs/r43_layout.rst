Run r43: layout of the kept-covariance check and the faster walk
================================================================

Run r43 is ``make signoff`` in a clean clone with an empty build folder,
started at ``cb811f1`` (the RTL and bench of run v43). Synthesis, floorplan,
power grid, placement and clock tree ran at that commit:

=========  ======  ==========================================
stage      time    result
=========  ======  ==========================================
synth      204 s   68,944 cells, 1,079,063 um^2
place      372 s   2,390,015 um^2 (50%), setup TNS -44.83 ns
cts        654 s   2,492,436 um^2 (52.07%), setup -0.73 ns,
                   TNS -5.08 ns, hold +0.08 ns
=========  ======  ==========================================

The clock tree stage gave buf_ram0, buf_ram3, buf_ram4, energy_ram1 and
table_ram a clock buffer of their own, and on the first global route their
A_CLK pins see 0.047 to 0.051 ns of slew with placement parasitics.

The grt stage then stopped in its setup repair::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.
   Error: grt.tcl, 164 RSZ-0025

The repair was capped at the 52% target, and this RTL is over it already
after the tree. The cap is now 55% (``5c609a7``), the target stays 52% in
the project's utilization check and the pending list, and the run went on
from its clock tree database with that commit's grt stage. Its first global
route has no overflow, setup -2.05 ns and hold -0.80 ns. The setup repair
of the worst 5% of endpoints reached -1.276 ns (TNS -56.3 ns, 109
endpoints, the walk's coef_c), and the hold repair started from -0.799 ns
(TNS -223.2 ns, 1,287 endpoints, buf_ram0's A_DIN[6])::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.799 | -223.156 | u_core.u_buffer.u_buf_ram0.u_macro/A_DIN[6]

With placement parasitics the same database meets hold at the fast corner
(worst +0.091 ns at buf_ram0 from the BIST address), so the global route's
estimate of the SRAM input nets is what the hold repair works against.

The hold repair ended at -0.193 ns (TNS -0.822 ns) with 40 resized cells
and 5 buffers::

       final |      40 |       5 |            0 |    +0.9% |  -0.193 |  -0.822 | u_core.u_scheduler.load_block[11]$_DFFE_PN0P_/SCD

The grt stage took 3,433 s, 3,033 s of them in the repairs:

   global route overflow after the repair route: 16 tracks over
   global route overflow after the antenna repair: 0
   Design area 2542025 um^2 53% utilization.
   tns max -41.54
   worst slack max -1.24
   worst slack min -0.19

The placed area is 53.11% of the fixed core.

Detailed routing took 2,037 s and ended with no DRC violation and one
antenna net, which the ECO rounds repair. On the extracted routes the first
ECO round read::

   before the ECO:
   tns max -385.09
   worst slack max -2.25
   worst slack min -0.07

The worst path runs from the walk's table_req to the table arbiter's
ram_addr[0] (-2.246 ns), through weak drivers on long nets: an sg13g2_buf_2
with 0.553 pF and 1.74 ns of slew and an sg13g2_a21oi_1 with 0.197 pF and
2.58 ns. The next are the buffer's replay word (-1.754 ns) and the energy
unit's last_block (-1.664 ns). The round sized up 224 weak drivers,
buffered 83 more and 159 SRAM pins, and then stopped in its clock gate
enable pass::

   clock gate enable u_core.u_energy.u_unit_gate.u_cell/GATE: -0.015 ns, 6 cells back to its register
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 916 EST-0104

The pass sized and buffered the cells of one path in turn, and a buffer
inserted after a resize met a stale estimate. It now chooses the cells of
every short path first, sizes them, makes the estimate again, and then
buffers (``b218182``). The run went on from its routed database with that
commit's ECO script, whose first round then passed the same point::

   clock gate enable u_core.u_energy.u_unit_gate.u_cell/GATE: -0.015 ns, 6 cells back to its register
   clock gate enable paths: 6 cells sized up or buffered

It was still in that round when this record was written. Nothing of it has been given to the sign-off command.
