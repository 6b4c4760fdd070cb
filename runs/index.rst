Runs
====

Each row is one run of the flow on the full chip. Timing is at the slow corner
(slow_1p08V_125C) with 5% OCV and the specification's setup uncertainty, func
mode unless stated. Runs that decided something have a record beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - WNS func / bist (ns)
     - TNS func (ns)
     - hold
     - overflow
     - DRC
     - synth cells
     - core (um), utilization
     - record
   * - r01
     - 16
     - detailed placement
     - -4.298 / -4.298
     - -321.08
     - not timed
     - not routed
     - not run
     - 65,761
     - 2199.8 x 2200.0, 45.6%
     - r01_first_placement.rst
   * - r02
     - 12
     - detailed placement
     - -1.193 / -1.193
     - -77.95
     - not timed
     - not routed
     - not run
     - 59,005
     - 2199.8 x 2200.0, 42.7%
     - r02_twelve_lanes.rst
   * - r03
     - 12
     - detailed placement
     - -0.601 / -0.601
     - -12.90
     - not timed
     - not routed
     - not run
     - not recorded
     - 2199.8 x 2200.0, not measured
     - r03_scan_flops.rst
   * - r04
     - 12
     - detailed placement
     - -2.148 / -2.148
     - -45.62
     - not timed
     - not routed
     - not run
     - not recorded
     - 2199.8 x 2200.0, 46.5%
     - r04_update_adder_control.rst
   * - r05
     - 12
     - detailed placement
     - -0.245 / -0.245
     - -1.55
     - not timed
     - not routed
     - not run
     - 59,216
     - 2199.8 x 2200.0, 46.2%
     - r05_adder_controls.rst
   * - r06
     - 12
     - clock tree, repair
     - +0.10 (all modes of the flow constraints, placement parasitics)
     - 0.00
     - +0.06 (both corners)
     - not routed
     - not run
     - 59,216
     - 2199.8 x 2200.0, 50% (placed cells, tree and repair)
     - r06_clock_tree.rst
   * - r07
     - 12
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 27,019 (one iteration), not removed in 50
     - not run
     - 59,216
     - 2199.8 x 2200.0
     - r07_global_route.rst
   * - r08
     - 12
     - detailed route, stopped at antenna repair
     - -1.21 at global route (no setup repair there)
     - not timed
     - +0.02 at global route
     - 0 (13 iterations)
     - 0 routing violations, 19 antenna violations left
     - 59,216
     - 2199.8 x 2200.0, 51% at global route
     - r08_channel_blockages.rst
   * - r09
     - 12
     - routed, ECO stopped
     - -0.63 extracted, -0.458 after the ECO's repair (flow constraints)
     - -5.31 extracted
     - -0.14 extracted, +0.022 after the ECO's repair
     - 0
     - 0 routing violations, 0 antenna violations; no GDS
     - 59,216
     - 2199.8 x 2200.0, 51% at global route
     - r09_clock_balance.rst
   * - r10
     - 12
     - GDS with pad ring, seal ring and fill; whole sign-off run
     - -1.813 / -1.813 (signoff slack, slow corner)
     - -206.3 (348 endpoints)
     - -0.054 / -0.031 / -0.086 func at slow / typ / fast; -3.225 shift
     - 0
     - router: 0 after antenna repair; signoff routing: 19,172 minimum-area, 12 spacing, 1 notch; drc: see the record
     - 58,899
     - 2199.8 x 2200.0, 51.38% routed
     - r10_first_full_pass.rst
   * - r11
     - 12
     - detailed route; the ECO stage stopped on a script edited during the run
     - -0.78 routed, flow constraints with the slow corner's capacitance
     - -12.3 (routed, same)
     - not judged
     - 0
     - not run
     - 58,899
     - 2199.8 x 2200.0
     - r12_clock_power_and_eco.rst
   * - r12
     - 12
     - GDS; sign-off checks of the layout, DRC on its own
     - -0.828 / -0.828 (signoff slack, slow corner)
     - -10.1 (56 endpoints)
     - -0.339 / -0.207 / -0.159 func at slow / typ / fast; -0.339 shift
     - 0
     - router: 0; signoff routing passes; drc: see the record
     - 58,899
     - 2199.8 x 2200.0, 49.32% routed
     - r12_clock_power_and_eco.rst
   * - r13
     - 12
     - global route; stopped at the start of detailed routing
     - -1.93 at global route (the merged collar register)
     - not judged
     - not judged
     - 0
     - not routed
     - 58,899
     - 2199.8 x 2200.0
     - r14_sram_gaps_and_incremental_eco.rst
   * - r14
     - 12
     - GDS; whole sign-off run, stopped while two DRC decks still ran
     - -0.090 / -0.090 (signoff slack, slow corner)
     - -0.47 (14 endpoints)
     - -0.085 / -0.011 / -0.0002 func at slow / typ / fast, one endpoint each; the same in shift
     - 0
     - router: 0; signoff routing passes; kit's metaln table and density deck: nothing
     - 58,955
     - 2199.8 x 2200.0, 49.16% routed
     - r14_sram_gaps_and_incremental_eco.rst
   * - r15
     - 12
     - r14's routed layout through the two-round ECO; GDS; sign-off checks of the layout but drc, lvs and clocks
     - -0.037 / -0.037 (signoff slack, slow corner)
     - -0.043 (2 endpoints)
     - passes at every corner and mode
     - 0
     - router: 0; signoff routing passes; drc not run
     - 58,955
     - 2199.8 x 2200.0, 49.18% routed
     - r14_sram_gaps_and_incremental_eco.rst
   * - r16
     - 12
     - r15's first ECO round through the second round with a setup margin; GDS; sign-off checks of the layout but drc
     - every slack item passes (signoff --only)
     - 0
     - passes at every corner and mode
     - 0
     - router: 0; signoff routing passes; drc not run
     - 58,955
     - 2199.8 x 2200.0, 49.18% routed
     - r14_sram_gaps_and_incremental_eco.rst
   * - r17
     - 12
     - the flow of r16 from an empty build folder; GDS; whole sign-off run (SIGNOFF OPEN: drc, clocks, electrical)
     - +0.028 / +0.028 (signoff slack, slow corner)
     - 0
     - +0.169 / +0.112 / +0.074 at slow / typ / fast
     - 0
     - router: 0; signoff drc 2 (M5Fil.h), the kit's extra rules not run
     - 58,955
     - 2199.8 x 2200.0, 49.18% routed
     - r17_rebuild_and_whole_signoff.rst
   * - r18
     - 12
     - r17's first ECO round through the second round with clock pin buffers; Metal5 fill over the SRAMs; GDS; sign-off checks of the layout with --only
     - every slack item passes (signoff --only)
     - 0
     - passes at every corner and mode
     - 0
     - router: 0; signoff drc: no item (main deck and density), the kit's extra rules not run
     - 58,955
     - 2199.8 x 2200.0, 49.19% routed
     - r17_rebuild_and_whole_signoff.rst
   * - r19
     - 12
     - trials on the frozen outline through global route: SRAM pin registers in the channels (fences, then moved beside their pins, then fixed during global placement), channel mouths of 40 and 80 um, clock tree by branch cells; stopped at global route
     - not timed after the tree; setup +0.01 ns after the tree's repair (r19b, placement parasitics)
     - not timed
     - +0.09 ns after the tree's repair (r19b)
     - 947, 829 and 123 after five iterations (r19b, r19c, r19d with the final settings)
     - not routed
     - 58,955
     - 2186.9 x 2188.6, 49% after the tree (r19b)
     - r19_structure_trials.rst
   * - r20
     - 12
     - the closure changes from an empty build folder to the GDS; sign-off checks in parts with --only; project checks
     - -1.043 / -1.043 (signoff slack, slow corner)
     - -5.65 (flow's final report)
     - -0.049 at the fast corner in shift and bist (signoff slack)
     - 0
     - router: 0; signoff routing passes; signoff drc 2 items (TV2.b at one supply stub, M2.j), extra rules not run
     - 62,846
     - 2186.9 x 2188.6, 51.79% routed
     - r20_closure.rst
   * - r21
     - 12
     - trial on r20's netlist through global route: collar group registers beside their DOUT pins, clock buffers moved off macros and channels; stopped by GRT-0232 in the hold repair's incremental route
     - -1.52 after placement, TNS -0.01 after the tree's repair (placement parasitics)
     - -21.37 after placement
     - not timed
     - 0 after extra iterations; 20 cells at channel C's mouths after the hold repair
     - not routed
     - 62,846 (r20's netlist)
     - 2186.9 x 2188.6, 48.1% after placement
     - r21_collar_trial.rst
   * - r22a
     - 12
     - first release run from a clean checkout: collar group registers beside their pins in channels A and B and at the energy SRAMs; stopped in global route, not converged after 50 iterations
     - -1.51 after placement; TNS -0.42 after the tree's repair (placement parasitics)
     - -28.66 after placement
     - not timed
     - not converged
     - not routed
     - 62,471
     - 2186.9 x 2188.6
     - r21_collar_trial.rst
   * - r22
     - 12
     - the release run, make signoff from a clean checkout; stopped in the second ECO round's global route (GRT-0116, three cells at an overflow of one); no sign-off run
     - -0.31 before and -0.08 after the second round's repair (flow's estimate on extracted parasitics)
     - -5.13 before the second round's repair
     - -0.08 before the second round's repair
     - 0 in the first global route; three cells in the second ECO round
     - router: 0 after routing and after the first ECO round
     - 62,471
     - 2186.9 x 2188.6
     - r22_release_attempt.rst
   * - r22c
     - 12
     - run r22's second ECO round again (lower global-route adjustments), final, GDS and a whole sign-off run: SIGNOFF FAIL (slack and electrical open; clocks and DRC failed only for pending rows with nothing under them)
     - -0.717 / -0.717 (sign-off)
     - sign-off: 18 endpoints, 2.218 ns in all
     - met at every corner (sign-off)
     - 0 in the second round's global route
     - sign-off DRC clean (591 rules and density); LVS pass
     - 62,442 (r22's netlist)
     - 2186.9 x 2188.6
     - r22c_eco_round_preview.rst
   * - r23
     - 12
     - release 1.0: make signoff from a clean clone with an empty build folder (sources of ffb519f) and signoff --release on the same build; SIGNOFF FAIL
     - -0.489 / -0.489 (sign-off)
     - sign-off: 61 endpoints, 10.33 ns in all
     - -0.277 at the fast corner, 100 endpoints (sign-off)
     - 0 in the first global route and both ECO rounds
     - sign-off DRC clean (main deck and density); LVS pass
     - 62,442
     - 2186.9 x 2188.6, 51.61% routed
     - r23_release.rst
   * - r24p
     - 12
     - run r23's second ECO round again with only changed nets routed again, a third round, final, GDS; sign-off stopped after its clocks check
     - -0.110 / -0.110 (sign-off)
     - sign-off: 9 endpoints, 0.312 ns in all
     - met at every corner (sign-off)
     - 0 in both rounds' global routes
     - router: 0 after each round; sign-off DRC and LVS not run
     - 62,442 (r23's netlist)
     - 2186.9 x 2188.6
     - r24p_eco_rounds_preview.rst
   * - r24
     - 12
     - closure run from an empty build folder (synth to route unchanged from fa5ef0a, first two ECO rounds at 35fd804, the rest at a8da418); three ECO rounds routing again only changed nets; SIGNOFF OPEN (slack, clocks, electrical)
     - -0.121 / -0.121 (sign-off)
     - sign-off: 26 endpoints, 1.48 ns in all
     - met at every corner (sign-off), +0.100 fast
     - 0 in the first global route and each ECO round
     - sign-off DRC clean (main deck and density); LVS pass
     - 62,442
     - 2186.9 x 2188.6, 51.64% routed
     - r24_closure.rst
   * - r24f
     - 12
     - r24's third ECO round again with the margin check's SRAM bus-pin fix (a86331f), final, GDS, sign-off
     - -0.131 / -0.131 (sign-off)
     - sign-off: 15 endpoints, 0.66 ns in all
     - met at every corner (sign-off)
     - 0 in the round's global route
     - router: 0; every electrical item passes
     - 62,442 (r24's netlist)
     - 2186.9 x 2188.6, 51.68% routed
     - r24_closure.rst
   * - r25
     - 12
     - whole run from an empty build folder (synth to route at 93a3d83, make signoff at 7440472; third ECO round at 2766922); ECO rounds with earlier taps for port registers, useful skew and clock gate enable paths; SIGNOFF OPEN (slack)
     - -0.072 / -0.072 (sign-off)
     - sign-off: 2 endpoints, 0.134 ns in all
     - met at every corner (sign-off), +0.091 fast
     - 0 in the first global route; no ECO round's global route stopped on overflow
     - sign-off DRC clean (main deck and density); LVS pass; every electrical and clock item passes
     - 62,442
     - 2186.9 x 2188.6, 51.67% routed
     - r25_closure.rst
   * - r25t
     - 12
     - r25's third-round layout through one more ECO round with the scan input's hold left to the hold repair, final stage; no sign-off run
     - +0.04 (flow's final report)
     - 0.00 (flow)
     - +0.09 (flow)
     - the round's global route did not stop
     - router: 0; no slew, capacitance or fanout miss outside the pads (flow)
     - 62,442 (r25's netlist)
     - 2186.9 x 2188.6
     - r25_closure.rst
   * - r26
     - 12
     - make signoff at 0d9047a from r25's synth-to-route results (same sources), sign-off command at 638c5ec; ECO rounds judging hold on the functional data pins; SIGNOFF PASS
     - +0.079 / +0.079 (sign-off)
     - 0.00 (sign-off)
     - met at every corner (sign-off), +0.091 fast
     - 0 in the first global route (r25's); no ECO round's global route stopped on overflow
     - sign-off DRC clean (main deck and density); LVS pass; every electrical and clock item passes
     - 62,442
     - 2186.9 x 2188.6, 51.70% routed
     - r26_closure.rst
   * - r27
     - 12
     - make gds at 0d9047a from an empty build folder, stopped after global routing; synth.v and every database up to grt.odb byte-identical to r25's
     - not timed
     - not timed
     - not timed
     - not compared
     - not run
     - 62,442
     - 2186.9 x 2188.6
     - r26_closure.rst
   * - r28
     - 12
     - make of routed.odb on the RTL with the fixes of design review cases T2, T3 and T5 (branch review-fixes); stopped in the grt stage's hold repair by GRT-0232 (routing congestion too high in the incremental global route); the first global route had 0 overflow
     - not timed
     - not timed
     - hold -0.740 before its repair (flow)
     - 0 in the first global route; the incremental route after repair stopped
     - not run
     - 63,444 in Yosys's count, against 62,471 for r26's netlist (14,159 um^2 more)
     - 2186.9 x 2188.6; 48.4% placed in a CI run at the same sources (r26's sources: 48.0%)
     - none
   * - r29
     - 12
     - make signoff at beff373 from an empty build folder; every stage the same as r26's (SHA-1; the GDS apart from its time stamps); SIGNOFF PASS (29 passed)
     - +0.079 / +0.079 (sign-off)
     - 0.00 (sign-off)
     - met at every corner (sign-off), +0.091 fast
     - 0 in the first global route; no ECO round's global route stopped on overflow
     - sign-off DRC clean (main deck and density); LVS pass
     - 62,442
     - 2186.9 x 2188.6, 51.70% routed
     - r29_empty_folder.rst
   * - r30
     - 12
     - make signoff on the counted-lane record's RTL with -allow_congestion in the grt stage's incremental routes, from an empty build folder; stopped in the clock tree stage for the lighter T5 fix
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 63,444 in Yosys's count (r28's netlist, SHA-1)
     - 2186.9 x 2188.6
     - r31_lean_t5.rst
   * - r31
     - 12
     - make signoff on branch lean-t5 (lighter T5 fix) from an empty build folder; stopped after 2 h 10 min in the grt stage's hold repair
     - -0.46 after the tree (flow); -1.53 at global route
     - -2.31 after the tree (flow)
     - -1.554 before the grt stage's repair (flow), TNS -345.3
     - 0 in the first global route (38 extra iterations)
     - not run
     - 67,153 in the unit table (2,776 um^2 more than r26's netlist)
     - 2186.9 x 2188.6; placed 2,306,855 um^2 (r29: 2,299,759)
     - r31_lean_t5.rst
   * - r32
     - 12
     - as r31, with drivers of SRAM clock pins over 0.18 ns sized up in the grt stage; stopped on EST-0104 in repair_design
     - -1.53 at global route (flow)
     - not timed
     - -1.30 after the sizing (flow)
     - 0 in the first global route
     - not run
     - 67,153 (r31's netlist)
     - 2186.9 x 2188.6
     - r31_lean_t5.rst
   * - x33
     - 12
     - trial on r31's placement: a buffer at each SRAM's clock pins after the tree (branch sram-clock-trial); judged at global route and stopped in the grt stage's hold repair
     - -0.46 after the tree; -1.54 at global route (flow)
     - -2.31 after the tree (flow)
     - -0.924 before the grt stage's repair (flow), TNS -219.1
     - 0 in the first global route (45 extra iterations)
     - not run
     - 67,153 (r31's netlist)
     - 2186.9 x 2188.6
     - r31_lean_t5.rst
   * - x34
     - 12
     - trial on r31's placement with a clock leaf for each SRAM (macro clusters of two pins within 20 um); judged at global route and stopped in the grt stage's hold repair
     - -0.46 after the tree; -1.86 at global route (flow)
     - -2.31 after the tree (flow)
     - -0.738 before the grt stage's repair (flow), TNS -268.7
     - 0 in the first global route
     - not run
     - 67,153 (r31's netlist)
     - 2186.9 x 2188.6
     - r35_sram_leaves.rst
   * - r35
     - 12
     - make gds on branch gn-t5 (lean-t5, grid noise, a leaf for each SRAM, setup repair in the grt stage); final layout and GDS; make signoff on it fails slack (-0.114 ns) and electrical (buf_ram0's clock pins, 0.691 ns against 0.595 ns)
     - -0.11 on the final layout (flow); -0.614 after the grt stage's setup repair
     - -0.18 (flow)
     - +0.10 (flow)
     - 0 in the first global route; 0 gcells over after the grt stage's repairs
     - sign-off DRC clean (main deck and density); LVS pass (27 of 27)
     - 63,410 in Yosys's count (1,011,377 um^2, r29: 1,005,375)
     - 2186.9 x 2188.6; final area 2,473,535 um^2 (r29: 2,474,437)
     - r35_sram_leaves.rst
   * - x37
     - 12
     - make gds with a fourth ECO round from r35's routed layout; stopped in its second round for the SRAM clock buffer change
     - not timed
     - not timed
     - not timed
     - 0 (r35's routes)
     - not run
     - 63,410 (r35's netlist)
     - 2186.9 x 2188.6
     - r35_sram_leaves.rst
   * - x38
     - 12
     - trial: a fourth ECO round with the SRAM clock buffer change, run by hand on r35's third-round layout, and the final stage by hand
     - +0.12 (flow)
     - 0.00 (flow)
     - +0.06 (flow)
     - 0 (ECO route)
     - not run
     - 63,410 (r35's netlist)
     - 2186.9 x 2188.6; final area 2,473,706 um^2
     - r35_sram_leaves.rst
   * - r39
     - 12
     - make gds on gn-t5 at d3975be from r35's routed layout (four ECO rounds with the SRAM clock buffer change); in its second ECO round at this record
     - not timed at this record
     - not timed
     - not timed
     - 0 (r35's routes)
     - not run
     - 63,410 (r35's netlist)
     - 2186.9 x 2188.6
     - r35_sram_leaves.rst
   * - r40
     - 12
     - make gds in a clean clone at 843345e from an empty build folder (the RTL repairs); stopped in global route by GRT-0116 (3 tracks over) after the repairs
     - -1.205 (flow, after the global route's setup repair)
     - not read
     - -0.759 (flow)
     - 3 after the repairs
     - not routed
     - 63,173
     - 2186.9 x 2188.6
     - r40_repairs.rst
   * - r40b
     - 12
     - make gds from r40's clock tree (copied) with 8601523's global route and 0785e64's ECO; GDS written, no sign-off
     - -0.39 (flow, final)
     - -1.53 (flow, final)
     - +0.08 (flow, final)
     - 2 after the repairs; 0 after the antenna repair
     - 0 (router, every round)
     - 63,173
     - 2186.9 x 2188.6, 52.34% (final)
     - r40_repairs.rst
   * - x40c
     - 12
     - trial: r40's placement with SRAM clock pins on far macro tree nets buffered in the clock tree stage; global route stopped by its own overflow count (no congestion report for 1 track over)
     - -1.233 (flow, after setup repair)
     - -43.0 (flow)
     - -0.040 (flow, from -0.699 with 2 buffers)
     - 1 after the repairs
     - not routed
     - 63,173
     - 2186.9 x 2188.6
     - r40_repairs.rst
   * - x42
     - 12
     - trial: x40c's clock tree from d42ed30 with the overflow count of 780ecd9, through global route; stopped there
     - -1.23 (flow)
     - -29.34 (flow)
     - -0.06 (flow)
     - 1 after the repairs; 0 after the antenna repair
     - not routed
     - 63,173
     - 2186.9 x 2188.6; placed area 2,475,099 um^2
     - r40_repairs.rst
   * - r43
     - 12
     - make signoff in a clean clone from an empty build folder: synth to cts at cb811f1, grt at 5c609a7 (setup repair cap 55%), route, ECO rounds 1 and 2 at b218182 after an EST-0104 stop, rounds 3 and 4 at 73c5e86 after a DRT-0222 stop, final and GDS; sign-off started by hand and stopped unfinished by the end of the session (no verdict)
     - -0.13 (flow, final); -2.25 routed before the ECO
     - -0.26 (flow, final)
     - +0.10 (flow, final)
     - 16 after the repairs; 0 after the antenna repair
     - 0 (router, every round)
     - 68,944
     - 2186.9 x 2188.6, 53% (final report)
     - r43_layout.rst
   * - x44
     - 12
     - trial: r43's fourth ECO round again by hand on its third round's layout, with the slow-driver step of 7687bf5; routed, final timing not read (build folder lost)
     - +0.20 (estimate after the round's repair; -0.134 before the step)
     - not read
     - not read
     - not read
     - not read; 1 antenna net
     - 68,944
     - 2186.9 x 2188.6
     - r43_layout.rst
   * - r44
     - 12
     - make signoff at 7687bf5 in a clean clone from an empty build folder (this RTL, the ECO's slow-driver step); synth to route as r43; GDS; sign-off SIGNOFF FAIL: 28 passed, drc failed on M2.j (Metal2 global density 34.70%, at least 35%)
     - +0.200 / +0.200 (signoff)
     - 0 (signoff)
     - +0.100 fast (signoff)
     - 16 after the repairs; 0 after the antenna repair
     - 0 (router, every round)
     - 68,944
     - 2186.9 x 2188.6, 53.48% (routed)
     - r44_layout.rst
   * - r45
     - 12
     - make final at 5b69012 in a clean clone from an empty build folder (r44's RTL and flow), then make gds at afc20be with the fill to the density minimum (Metal2 35.77% by the stage, at a 5.6 um pitch; 34.70% at r44's 5.8 um) and the hand-off views; sign-off not run
     - +0.20 (flow, final)
     - 0 (flow, final)
     - +0.10 (flow, final)
     - 16 after the repairs; 0 after the antenna repair
     - 0 (router, every round)
     - 68,944
     - 2186.9 x 2188.6, 53% (final report)
     - r45_layout.rst
   * - r46
     - 12
     - make gds at 2743942 in a clean clone from an empty build folder (the 5.0 um core ring space and the walk's row bands), resumed at its second ECO round at 21ce599 (same RTL and flow); four ECO rounds, then scripts/eco/extra_round.sh once (a sixth round's -0.05 ns and a seventh's -0.07 ns set aside); GDS; make signoff: SIGNOFF FAIL, 28 passed, slack failed (-0.008 ns setup, 1 endpoint); drc 3 of 3 and lvs 27 of 27 pass
     - -0.008 / -0.008 (signoff)
     - -0.008 (signoff)
     - +0.10 (flow, final)
     - 2 after the repairs; 0 after the antenna repair
     - 0 (router, every round)
     - 69,813
     - 2186.9 x 2188.6, 55% (final report)
     - r46_ring_spacing.rst
   * - r47
     - 12
     - make gds at 98728cb in a clean clone from an empty build folder (the walk's kept shells and bands); grt stopped on GRT-0228, run again at 55b9a9b without the clock tree's non-default rules; stopped in that grt stage's hold repair for r48
     - -3.146 (grt stage's setup repair, global-route estimate)
     - not read
     - not read
     - 0 in both first routes
     - not routed
     - 71,018
     - 2186.9 x 2188.6, 54% (cts report)
     - r47_walk_mend.rst
   * - r48
     - 12
     - make gds at 5e4beb3 in a clean clone from an empty build folder (the walk's coefficient loads and check sum on prefix adders); stopped in the grt stage's hold repair for r49
     - -2.955 (grt stage's setup repair, global-route estimate)
     - not read
     - not read
     - 0 in the first route
     - not routed
     - 70,795
     - 2186.9 x 2188.6, 54% (cts report)
     - r48_walk_adders.rst
   * - r49
     - 12
     - make gds at 3d0079e in a clean clone from an empty build folder (the kept covariance taken with the table word); routed with 0 violations and 0 antenna violations; in the first ECO round when recorded
     - -3.03 / not read (extracted, before the ECO)
     - -1761.74 (extracted, before the ECO)
     - -0.60 (extracted, before the ECO)
     - 0 in the first route; wrapped usages in the repair route; 0 after the antenna repair
     - 0 (router, first run)
     - 70,636
     - 2186.9 x 2188.6, 53% (cts report)
     - r49_walk_word.rst
