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

The four ECO rounds then ran (``make signoff`` at ``77cc803``, whose ECO
script is ``b218182``'s):

- Round 1, 2,774 s: -2.25 ns (TNS -385.09 ns) extracted before it, -0.74 ns
  on the estimate after its repair; 224 drivers sized up, 83 buffered, 159
  SRAM pins buffered, 52 useful-skew cells; 894 cells new, resized or
  moved, 1,830 nets routed again.
- Round 2, 1,685 s: -0.80 ns (TNS -3.77 ns) before, -0.15 ns after; 58
  useful-skew cells; 145 cells, 326 nets.
- Round 3: -0.40 ns (TNS -1.16 ns) before, +0.03 ns after; its routing
  stopped (DRT-0222).
- Round 4: the same input and the same stop.

Hold stood at +0.10 ns (+0.07 ns before the first round). The third and
fourth rounds' detailed route stopped at once::

   [ERROR DRT-0222] Pin clock_pin_buffer43260/X is not visited by any guide
   ECO round 4: routing stopped (DRT-0222); the layout of eco3.odb stands

so the layout of the second round stood. The second round had given the
SPI read register read_data[23] a clock pin buffer of its own (0.203 ns of
slew); the third round's port window moved that register back to the
buffer's input net (+0.94 ns from the mean clock arrival), which left the
buffer with no load and its net with one pin, and the global router gives
such a net no guide. The third round's copy of the second round's layout
kept that layout's file time, so ``make checks``, started beside the
sign-off command, began to build the third round again; the sign-off
command and the checks were stopped before either had judged the layout.

The ECO script now removes a buffer that a tapped register leaves without a
load, with its net, and gives a round's copy the time of its writing
(``73c5e86``). The third and fourth rounds ran again from the second
round's layout with that script (``make -o build/flow/eco.odb -o
build/flow/eco2.odb``, since the first two rounds' script differs from it
only in that step, and a buffer left without a load would have stopped
their routing as it stopped the third round's):

- Round 3, 1,040 s: -0.40 ns (TNS -1.16 ns) before, +0.03 ns on the
  estimate after; clock_pin_buffer43260 removed, 25 useful-skew cells; 37
  cells, 97 nets; no antenna violation after its routing.
- Round 4, 1,588 s: -0.17 ns (TNS -0.46 ns) before, -0.14 ns after; 5
  useful-skew cells and 7 pin swaps; one antenna net, repaired.

The final stage (75 s) and the GDS (491 s) followed. The flow's final
report on the final layout::

   Design area 2558834 um^2 53% utilization.
   tns max -0.26
   worst slack max -0.13
   worst slack min 0.10

The worst path runs from the walk's purpose[1] to coef_c[18] (-0.128 ns),
through the cell builder's operand select, where an sg13g2_nand4_1 drives
0.085 pF with 1.54 ns of slew (1.33 ns of the path), and a carry chain. The
kit has no larger nand4, the slew is under its limit, so the weak-driver
pass leaves it, and the setup repair buffers nothing; the useful-skew step
gave coef_c[18] two delay cells in the earlier rounds and no more in the
fourth, since its clock (4.90 ns) is already at the latest clk_core
arrival.

The sign-off command (``signoff run signoff/kladno_chip.toml -D
build=build/flow -j 8 --record``) and ``make checks`` were then started by
hand on this layout, with the first two rounds kept (``make -o``). When
the session ended they had passed lock, design, size, structure, bench (17
of 17), equiv (6 of 6), antenna, placement and grid (11 of 11) and written
the sign-off parasitics; the end of the session stopped both before any
other check ended, and the build folder did not survive it. Run r43 has no
sign-off verdict.

Trial x44 ran the fourth round again by hand on the third round's layout
with the ECO script's slow-driver step (``7687bf5``): the step gave the
sg13g2_nand4_1 above an sg13g2_buf_8, the estimate went from -0.134 ns to
+0.11 ns, and the repair after it ended at +0.20 ns; its detailed route
took 540 s and left one antenna net. Its final timing was not read before
its build folder was lost, so x44 gives no routed figure. Run r44 is the
layout of this RTL from an empty build folder with that step in every
round (runs/r44_layout.rst).
