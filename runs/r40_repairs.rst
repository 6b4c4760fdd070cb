Run r40: the RTL repairs, laid out
==================================

Simulation of the chip at its pins against the interface description and
the specification found eight faults in the RTL of run r29, and the SPI
input delays counted from the wrong SCK edge. The mends, each with a
directed bench case that fails on r29's RTL, are:

=========================================  ==============================================  ========================
fault                                      mend                                            bench case (run)
=========================================  ==============================================  ========================
slot 94 and 95 detections of a final step  they compete for the candidate after the dwell  check_late_candidates
lost or confirmed a dwell late             start; such a channel confirms at once and      (ellipse)
                                           its group counts from the dwell start after
ENERGY_DATA read at a window's start       a read that meets res_ready is dropped and      check_read_at_window
corrupts lane 0                            started again after the window                  (spi)
confirm lane adds to a stale energy (T5)   left-out lanes are written with 0 in each       check_joined_neighbours,
                                           counted step, a lane whose row moved with h     check_moved_neighbours
                                           writes rather than adds                         (ellipse)
code innovation not wrapped                wrapped into -8,184 .. 8,183 code units, also   check_innovation_wrap
                                           in the model and the specification              (update, dwell 1)
clock registers show intermediate values   working copies, whole state committed in one    check_update_commit
                                           cycle                                           (update, dwell 2)
running falls before the last pass's       running held until strobe 2 of the last pass;   check_running_after_stop,
energies, BIST during a pass or update     BIST also waits for update_busy and the         check_bist_during_update
                                           records                                         (bist)
disabled channel takes the kept            only a channel in walk_channels takes it, but   check_disabled_covariance
covariance (T2)                            that mask still held a disabled channel until   (spi)
                                           the FLAGS scan of slot 1 or 2 (mended later)
dwell-ending write in a final step mixes   the rest of that step stays idle                check_final_step_writes
cells (T3)                                                                                 (spi)
=========================================  ==============================================  ========================

Review case T4 needed no RTL change; its case (check_group_across_restart,
update run) confirms a channel across a dwell ended by two covariance
writes. The first confirm-lane mend kept a mask of the lanes present in the
last counted step, 17 bits a channel, and took the energy unit from 92,125
to 117,218 um^2 in synthesis, which would have put the routed utilization
well over 52%. The write of 0 to left-out lanes replaces the mask
(104,564 um^2). A mutant run then left the moved-row flag of the row at -h
as a survivor (energy_unit.v, below_moved), and check_moved_neighbours,
which changes h from 16 to 4 by a covariance write between two counted
steps, catches it and the same fault on the row at +h.

Verification of the RTL (run v40, ``signoff run --only
lock,design,bench,coverage,mutants`` at ``c741747``)::

   PASS  bench        17 of 17 items passed, 64 s
         note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 770 s

Coverage is 98.91% of lines and 97.96% of branches, mutants 26 of 30 and
17 of 20, with the same seven survivors as r29. The workload gives
pass_cycles 1,200, energy_cycles 37 and update_cycles 954 (961 before).

Synthesis, against r29's RTL (flow synthesis, um^2):

=================  ===========  ===========
unit               r29          r40
=================  ===========  ===========
energy_unit        92,125       104,564
clock_update       96,112       100,428
scheduler          222,699      222,584
chip               1,005,375    1,022,178
cells (Yosys)      62,442       63,173
=================  ===========  ===========

Layout
------

Run r40 is ``make gds`` in a clean clone at ``843345e`` with an empty
build folder. The flow has the changes that trials x34, r35 and x38 had
shown (runs/r35_sram_leaves.rst): macro clock clusters of two pins, setup
repair on the global routes, an overflow count read from the router's own
report, antenna repair with ``-allow_congestion``, a fourth ECO round, and
an ECO buffer of its own for SRAM clock pins on shared macro tree nets.

=====================  ===============  ===============
stage                  r35              r40
=====================  ===============  ===============
placed area            2,307,652 um^2   2,321,528 um^2
hold buffers, cts      2,201            2,316
after the tree         +0.03 ns         -0.64 ns
first global route     -2.18 ns         -2.79 ns, hold -0.78 ns, 0 overflow
after setup repair     -0.614 ns        -1.205 ns (53 endpoints, the walk's coef_c)
hold repair            from -0.635 ns   from -0.924 ns (TNS -106.9) to -0.759 ns
=====================  ===============  ===============

The hold repair took about 80 minutes and added only 11 buffers, and the
incremental route after it then stopped the stage::

   Total          4247176        942440           22.19%             1 /  1 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

Three tracks over (one on Metal3, two on Metal4) are what detailed routing
absorbs, so the stage now starts the repairs' incremental routing with
``-allow_congestion`` and reports the overflow (``8601523``). A probe of the
same flow on r29's RTL had stopped on GRT-0232 inside its hold repair, for
the same reason.

The slow hold repair comes from the SRAM clock pins. On r40's first global
route (probe on grt_first.odb)::

   u_core.u_buffer.u_buf_ram0.u_macro   slew 0.445 arr 3.670 net net34101 sinks 6
   u_core.u_buffer.u_buf_ram1.u_macro   slew 0.091 arr 3.963 net clknet_leaf_10_clk_core_free34039 sinks 5
   u_core.u_buffer.u_buf_ram4.u_macro   slew 0.924 arr 3.662 net net34097 sinks 13
   u_core.u_scheduler.u_table_ram.u_macro slew 0.922 arr 3.661 net net34097 sinks 13

buf_ram4 and table_ram hang on one macro tree net with other sinks, as
the clock tree stage's comment warns, and their inputs need large hold
delays (table_ram A_ADDR[2] -0.56 ns at the fast corner). The ECO's SRAM
clock pass mends that only after routing.

Run r40b is the same flow from r40's clock tree stage (its databases and
stamps copied) at ``8601523``, with the ECO script of ``0785e64``. Its grt
stage took 5,232 s, 4,547 s of them in the repairs, and ended with::

   global route overflow after the repair route: 2 gcells, 2 tracks over
   global route overflow after the antenna repair: 0
   tns max -46.97
   worst slack max -1.24
   worst slack min -0.76
   Design area 2484853 um^2 52% utilization.

Its later stages, with the flow's own timing at the end of each stage
(slow corner, routed nets extracted and scaled as sign-off does, as the
next stage reads them):

=========  ========  ========  ==========  ==========
stage      time      setup     setup TNS   hold
=========  ========  ========  ==========  ==========
route      2,140 s   -2.47 ns  -98.05 ns   -0.41 ns
eco        2,645 s   -0.48 ns  -3.84 ns    -0.19 ns
eco2       1,802 s   -0.41 ns  -1.85 ns    0.00 ns
eco3       2,117 s   -0.31 ns  -1.60 ns    +0.08 ns
eco4       750 s     -0.39 ns  -1.53 ns    +0.08 ns
=========  ========  ========  ==========  ==========

The route and every ECO round ended with no DRC violation and no antenna
violation. The final area is 2,505,086 um^2, 52.34% of the fixed core, over
the 52% target. Its worst final path runs from the reset synchronizer's
release_stage2 to a lane word register. The GDS was written (660 s), and
neither the sign-off command nor the project's checks were run on it,
because the RTL had already moved on.

Trials x40c and x42 take r40's placement through a clock tree stage that
gives each SRAM whose clock pins share a macro tree net with sinks over
100 um away an sg13g2_buf_8 of its own outside its halo (``d42ed30``). Five
SRAMs get one (buf_ram0, buf_ram3, buf_ram4, energy_ram1 and table_ram).
The global route's hold repair then starts from -0.699 ns instead of
-0.924 ns and ends at -0.040 ns with two buffers and four resized cells::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.699 | -37.347 | u_core.u_buffer.u_buf_ram1.u_macro/A_DIN[58]
       final |       4 |       2 |            0 |    +0.7% |  -0.040 |  -0.040 | u_core.u_buffer.u_buf_ram1.u_collar.group_mismatch[8]$_DFF_P_/SCD

x40c's repair route left one track over and no congestion report, and the
stage's own overflow count stopped on the missing file. The count now reads
the router's final congestion table in the log (``780ecd9``), and x42 ran
the same stage through:

=========================  ===============  ===============
grt stage                  r40b             x42
=========================  ===============  ===============
time                       5,232 s          2,454 s
repairs                    4,547 s          2,203 s
overflow after repairs     2 tracks         1 track
setup                      -1.24 ns         -1.23 ns
setup TNS                  -46.97 ns        -29.34 ns
hold                       -0.76 ns         -0.06 ns
area                       2,484,853 um^2   2,475,099 um^2
=========================  ===============  ===============

x42 was stopped after its global route, since the RTL had moved on.

SPI input delays from the SCK fall, on r40's first global route with the
flow's estimate: spi_mosi setup +6.73 ns (slow) and +6.51 ns (fast), hold
+47.8 ns; spi_cs_n recovery +4.58 ns and removal +1.49 ns (slow), +5.56
and +0.58 ns (fast); spi_cs_n to spi_miso +52.8 ns within its 140 ns bound.

Not done in this run: the sign-off command, the project's checks, the
hand-off views and the SPI table of the integration notes, and the kit's
extra DRC rules.
