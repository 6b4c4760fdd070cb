# Kladno-ACQ

Kladno-ACQ is a GNSS reacquisition correlator in IHP SG13G2. It keeps the last
2 ms of 2-bit I/Q samples from the RF front end in five SRAMs and replays the
newest millisecond, 16 samples per core cycle, to 12 correlator lanes at
115.2 MHz. An ellipse scheduler hands the lanes delay-Doppler cells in order of
increasing Mahalanobis distance inside each channel's 3-sigma ellipse, the
energy unit accumulates and confirms peaks, and a clock update recentres every
other channel's ellipse after each confirmed peak. A navigation processor runs
it over SPI. The chip is one flat core with nine SRAMs inside a 50-pad ring.

![placed cells by unit, run r23 (the placement of run r22, byte for byte)](runs/r22_placed_units.png)

Run r29 (runs/r29_empty_folder.rst) is signed off: `make signoff` at
commit `beff373`, in a clean clone with an empty build folder, built the
chip from the RTL and the sign-off command ended **SIGNOFF PASS** (29
checks passed, none open), with setup +0.079 ns and hold +0.091 ns at
worst over every mode and corner. Every stage's result is the same as run
r26's (runs/r26_closure.rst), byte for byte up to the final database and
netlist, and in the GDS apart from its time stamps, so the figures below
hold for both runs. Of the project's own checks, only the clock tree's
insertion and skew targets miss (4.953 ns and 2.081 ns against 3.5 ns and
0.6 ns), as on every run, and they stay in `signoff/pending` with the other
open items. Timing is flat, because the chip is one level with no hardened
partitions.

The signed-off RTL still has design review cases T2 to T5 (table writes
during a dwell and confirm groups). Their fixes, with bench cases, are on
branch `gn-t5`, whose layout (run r35) has not yet reached sign-off (Open
items).
Release 1.0 (run r23, below) is the last `--release` run; no release run
has been made on r26 or r29.

## Targets and results

Figures are from run r29 (`make signoff` at commit `beff373` from an empty
build folder), whose layout is run r26's: the sign-off command's run in
`make signoff` and the project's checks beside it, unless the run column
names another run.

| target | specification | measured | run |
|---|---|---|---|
| pass length | 1,200 cycles, no gap | 1,200 | r29, signoff bench |
| last replay word to energies written and tested | at most 48 cycles | 37 | r29, signoff bench |
| confirmed peak to every ellipse updated | at most 1,200 cycles | 961 | r29, signoff bench |
| clk_core 8.6806 ns, timing closed in every mode | no negative slack at the slow and fast corners | met: setup +0.079 ns in func and bist at the slow corner (multiplicand[0] to accumulator_low[0] in the clock update), +3.329 ns typical, +5.063 ns fast; shift +5.079 ns slow; hold +0.220 ns slow, +0.167 ns typical, +0.091 ns fast in every mode. Run r25: setup -0.072 ns | r29, signoff slack |
| global route overflow | 0 | 0 in the first global route and in every ECO round | r29 |
| detailed route violations | 0 | 0 in the router after routing and each ECO round; sign-off routing passes (6 of 6) | r29 |
| cells | about 31,000 planned (59,000 after the first full pass); sign-off allows 1.5 times the limits' 62,000 | 62,442 synthesized (62,412 without buffers and ties), 85,472 standard cells after layout; sign-off size passes | r29 |
| utilization | 52% | 51.70% on the routed layout | r29, scripts/utilization.tcl |
| die area | 8,488,000 to 8,489,000 um^2 | 8,488,540 um^2 (2,912.64 x 2,914.38 um) | r29, signoff goals |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | **missed**: 4.953 ns and 2.081 ns, extracted (r20: 4.449 and 1.714 ns; r10: 3.671 and 1.618 ns) | r29, scripts/clock_tree.tcl |
| clock pin slew | 150 ps at the typical corner | 122.3 ps at most in every mode, 0 of 10,866 pins over | r29, signoff clocks |
| port registers near the mean clock arrival | 3% of the period or 500 ps; 1.2 ns in shift | met: clk_core spi_ready 0.143 ns at the slow corner in func and bist, the table collar's group_mismatch[12] 0.798 ns in shift; clk_sample and clk_spi pass | r29, signoff clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner and mode (0 pins over); the spi_miso pad, timed at a 9.7 pF board load, is within its tables | r29, signoff electrical |
| flops behind clock gates | at least 90% | 94.5% (10,271 of 10,866) | r29, scripts/gated_flops.tcl |
| scan shift, 8 chains | 0011, all-ones, all-zeros | passes on the final netlist | r29, scripts/scan_shift.py |
| no control output unknown after reset | four-state simulation | passes on the RTL and the final netlist | r29, scripts/reset_four_state.py |
| memory BIST on the final netlist | passes, a planted fault detected | clean run passes at all 8 starts; a stuck cell in buf_ram4, energy_ram1 or the table is reported in BIST_RESULT at all 8 starts | r29, scripts/bist_fault.py |
| mutants | 85% of all, 70% of control | 86.7% and 85% (26 of 30, 17 of 20); the seven survivors cannot be seen at the pins (specification, Verification) | r29, signoff mutants |
| coverage | 90% of lines and branches | 98.74% of lines, 97.82% of branches | r29, signoff coverage |
| idle and partial power | 15% and 40% of full load | 8.35% and 39.12% (5.335 and 24.981 mW of 63.859 mW), pass; clock tree 35.7% of full load (22.827 mW) | r29, scripts/power_ratios.py, final netlist with extracted parasitics |
| idle SRAM enables | energy never, buffer only on writes | met | r29, scripts/power_ratios.py |
| static IR drop | 2% at 1.25x full load (1.6% at the workload) | 0.56% on VDD (6.00 mV) and 0.42% on VSS (4.58 mV), pass | r29, signoff ir, all twelve core supply pads as sources |
| DRC, LVS | clean | DRC (main deck and density, 591 rules): passes. LVS passes (27 of 27 items: 703,702 instances, 82,868 nets, 34 ports). The kit's extra rules on r29's GDS pass (3 of 3, 14,186 s, 6 jobs; the 653 Pad.fR markers of the kit's bond pad against its I/O cell are noted and not counted) | r29, signoff drc and lvs; extra rules: signoff/kladno_chip_extra_rules.toml on r29's GDS |
| gate-level simulation, netlist against RTL | every run on both netlists; proof or random cycles | gate simulation passes (24 of 24); the final netlist matches the RTL (rtl, 6 of 6) and the synthesized netlist (equiv, 6 of 6) | r29, signoff gatesim and rtl |

## Open items

The pending list (`signoff/pending`) holds each open item with its figure
and run: the clock tree's insertion and skew, the ECO's repair without
buffering, four table-write cases of the third design review (T2 to T5),
the specification's slot mapping beside a confirm slot, late passes on
thin channels, the clock update's noise for finer Doppler steps, and the
SRAM pins whose registers the RTL shares. None of them is a sign-off
check, so r29's sign-off passes with them listed.

Branch `lean-t5` holds the fixes of review cases T2 and T3 in the walk
engine and of T5 in the energy unit, the specification's text for T2 to T5
and a bench case for each that fails on the signed-off RTL (T4 needed no
RTL change, and its case fails on a walk that reserves slots from the live
confirming mask). T5 is fixed by a write of 0, in a confirm group's first
counted step, to each of lanes 0 to 8 left out of the group (22 cells). A
first fix kept a record of the lanes each channel had counted (152 flops,
branch `review-fixes`); with it run r28's global route stage stopped on
routing congestion in its hold repair, and the placed utilization rose
from 48.0% to 48.4%. The branch also holds case T10: the specification and
the reference model fill the slots in walk order, as the RTL does, with
bench checks at lane_limit 3 and 12. On `lean-t5` the bench, coverage
(98.89% of lines, 97.99% of branches) and mutants (26 of 30, 17 of 20)
pass, and a CI run passes.

Its layout had not reached sign-off in runs r31 to x33
(runs/r31_lean_t5.rst): the global route stage's hold repair started at
-1.554 ns (TNS -345 ns) on table_ram's inputs, because the tree builder's
macro tree gave one clock leaf the clock pins of four SRAMs (its default is
four pins within 1,569 um), and table_ram's A_CLK saw 1.1 ns of slew on the
global routes. The clock tree stage now asks for macro clusters of two
pins within 20 um, so that no cluster spans two SRAMs. On r31's placement
that started the repair at -0.738 ns (trial x34,
runs/r35_sram_leaves.rst).

Branch `gn-t5` carries `lean-t5`, the clock tree change, the grid-noise
change below and three global route stage fixes, and is the candidate for
the next sign-off. Its run r35 (runs/r35_sram_leaves.rst) read setup at
-2.18 ns on its first global route (r29: -1.46 ns), so the grt stage now
repairs setup on the global routes for the worst 5% of failing endpoints,
which reached -0.614 ns. The stage's antenna repair takes
`-allow_congestion`, without which it left the router with no usable
routes (EST-0005), and its overflow count reads the congestion report that
the router really writes. Its final layout and GDS read setup -0.11 ns
(TNS -0.18 ns, two endpoints on buf_ram1's collar compare) and hold
+0.10 ns in the flow's report, at 2,473,535 um^2 of cells and macros
(r29: 2,474,437). The sign-off command on that layout (run r35, beside
the next runs) fails slack on the same two endpoints (-0.114 ns) and
electrical on buf_ram0's A_CLK and A_BIST_CLK (0.691 ns against the macro's
0.595 ns at the slow corner), because the tree builder hangs an SRAM whose
clock pins form a cluster of their own straight on a macro tree net that
runs on to other sinks. The ECO's SRAM clock pass now gives the clock pins
of such an SRAM a buffer of their own outside the macro's halo; a fourth
ECO round with it, run by hand on r35's third-round layout (trial x38),
ended at setup +0.12 ns, TNS 0 and hold +0.06 ns in the flow's report.
Run r39 (`make gds` with four ECO rounds from r35's routed layout) and its
sign-off are the next step.

Branch `gn-t5` also holds the grid-noise change: the clock update's
Doppler measurement noise follows the channel's Doppler step
(R_D = h^2 / 3, 298 cells), with update-run cases that compare the update
with the model at h = 16, 8, 4, 2 and 1. At h = 8, 4, 2 and 1 a one-unit
error in R_D fails the run; at h = 16 only an error of four units or more
does (scripts/noise_sensitivity.py gives 0.64 tolerances as the best miss
for one unit there). It holds a bist run with stuck bits planted in the
SRAM model as well, which catches the mutant that holds buf_ram4's BIST
background at 1. That run has a bench of its own, because the bind into the
SRAM model reaches inside the design, and it counts for coverage and
mutants only (27 of 30 and 17 of 20 with it, 26 of 30 and 17 of 20 by the
main bench alone; 99.179% of lines and 98.24% of branches).

Branch `walk-speed` is a first attempt at the late passes. Two probes per
shell visit let the walk skip rows that cannot hold a cell of the shell,
and a visit to the channel set up last reuses its table reads. The thin
tilted case of the ellipse run then starts every pass on time (longest
interval 1,716 cycles in the run, from its eight-channel case; 2,041
before), and in a simulation of the scheduler alone (scripts/walk_timing.py
on that branch) the a = 2,694 ellipse goes from 2,869 to 1,200 cycles. The
spi run's longest interval rises from 2,001 to 2,103 cycles, random sets
of eight channels still reach 2,349 cycles, and the scheduler grows by 154
cells, so the branch is not part of `gn-t5`.

The kit's extra DRC rules, which whole runs leave out, ended on run r18's
layout with no item (3 of 3, after 19,125 s on one core), and on run r20's
layout (863 rules with the main deck and density, 18,961 s) found only the
main deck's two items, M2.j and TV2.b, which r23 no longer has. On r29's
GDS, `signoff run signoff/kladno_chip_extra_rules.toml --only drc` (6
jobs) passed, 3 of 3, after 14,186 s: the extra deck's six parts, the main
deck's front-end, back-end and wells parts and density found no counted
item (the back end's 653 Pad.fR markers are the kit's bond pad against its
I/O cell, which sign-off notes and does not count). A run on r26's GDS (the
same shapes) beside r29's sign-off had ended five of the six parts with no
item and was stopped with extra0 unfinished after 5.7 hours. The kit's antenna deck, changed as the sign-off command's notes
give it so that a gate counts as protected only by a diode on its own net,
found no item on r20's GDS (1 h 20 min on one core);
that is one run of the kit's deck, not a project check, and it has not been
seen to fail on a bad input. Its run on r23's GDS was stopped unfinished
to free memory for the sign-off runs. SRAM power rests on the macros'
Liberty, whose energy per access is fixed, so the SRAM figures in the power reports are estimates; the
ratios count standard cells only.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `kladno_chip` (pads) and `kladno_core` |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `bist.sdc`, and `flow.sdc` for the flow's repair |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks: floorplan and scan settings, scan shift, four-state reset, clock tree, utilization, gated flops, power ratios, memory BIST with a planted fault; hand-off views, pinout, unit picture, IR sources |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, pinout, design review |
| `runs/` | run table, records and sign-off figures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout
and the IHP SG13G2 PDK with its SRAM and I/O libraries (`PDK_ROOT`, default
`/opt/pdk`), and the ORFS IHP platform files (`FLOW_HOME`, default
`/opt/orfs/flow`).

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/kladno_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with
its checks for unconstrained endpoints, unmatched constraints, illegal macros
and unconnected supplies, the floorplan and scan-settings check, and
`signoff run --early` on the placed database.

`make gds` builds the chip from the RTL to the GDS with the pad ring, seal
ring and fill, one script per stage (synth, floorplan, pdn, place, cts, grt,
route, four ECO rounds, final, gds), each restarting from its own saved
database when its scripts change. `make checks` runs the project's own checks
on the final database, and `make signoff` rebuilds everything and runs the
whole `signoff` command on 8 cores with `--record`, which renews
runs/signoff.csv for its record check, with the project's checks beside it. Its recipe calls `$(MAKE) checks`, so even `make -n signoff` runs
the sign-off command. Whole runs leave out the kit's extra
DRC rules (`decks.extra_rules = false`), whose deck runs on one core for
hours on this die; `signoff run signoff/kladno_chip_extra_rules.toml --only
drc -D build=build/NAME` runs them on their own. Results go to `build/flow`,
or to another folder given as `make BUILD=build/NAME`, and `signoff run ...
-D build=build/NAME` judges that folder. `build/` is best made a link to a
cache folder.

The hand-off views come from the final database: `make views` writes the GDS,
the LEF abstract, Liberty models at the three corners, the netlists with and
without supply pins, the sign-off SPEF and the SDC of each mode into
`$(BUILD)/views` and reads each back with its tool; `make power` writes the
idle, partial and full-load power reports; `make pinout` writes
doc/pinout.rst; `make units` draws the placed cells by unit. doc/integration.rst
says how each view is made and what it covers.

## Closure runs

Run r29 (runs/r29_empty_folder.rst) is `make signoff` at `beff373` in a
clean clone with an empty build folder. Its synthesized netlist, every
layout database and the final netlist have the same SHA-1 as run r26's,
and its GDS differs from r26's only in the time stamps of its records, so
the r26 column below holds for r29 too.

Run r26 (runs/r26_closure.rst) is `make signoff` at `0d9047a` in a clean
clone whose build folder held copies of run r25's synth-to-route results
with their source stamps; make found those stages up to date and built the
ECO rounds with the useful-skew step that judges hold on the functional
data pins only, the final and GDS stages, then ran the sign-off command at
`638c5ec` (which only takes the slack row out of the pending list) and the
project's checks. No flow source changed during the run. Run r27 rebuilt
synth to global route at `0d9047a` from an empty build folder, byte for
byte the same as r25's, and was stopped there.

Run r25 (runs/r25_closure.rst) ran from an empty build folder in a clean
clone: synth to route at `93a3d83`, then `make signoff` at `7440472`, which
found those stages up to date (their sources are the same) and built the
ECO rounds, the final and GDS stages and ran the sign-off command. Its
first two ECO rounds ran from `7440472`'s ECO script and its third from
`2766922`'s, which lets the useful-skew step take the largest allowed cell
when none reaches its margin; the sign-off command ran at `4e30377`, which
only takes the electrical and clocks rows out of the pending list. `make
signoff`'s own `make checks` then began to build the ECO rounds again,
since their script had changed; it was stopped before it wrote any layout,
and the project's checks ran by hand on the run's layout with the rounds
kept (`make -o` for each round and the final database). Run r24 (runs/r24_closure.rst) was built the same way, from
`fa5ef0a` to `a8da418`, with its first two ECO rounds from `35fd804`'s
script and the sign-off command and checks started by hand.

| item | r23 (release 1.0) | r24 | r24f | r25 | r26 |
|---|---|---|---|---|---|
| setup, slow corner | -0.489 ns, 61 endpoints | -0.121 ns, 26 endpoints | -0.131 ns, 15 endpoints (0.66 ns in all) | -0.072 ns, 2 endpoints (0.134 ns in all) | +0.079 ns |
| hold | -0.277 ns fast, -0.193 ns typical | met at every corner and mode | met at every corner and mode | met at every corner and mode: +0.091 ns fast, +0.161 ns typical, +0.207 ns slow | met at every corner and mode: +0.091 ns fast, +0.167 ns typical, +0.220 ns slow |
| SRAM pin slew / capacitance, slow corner | 7 / 15 pins | 9 / 12 pins | none: every electrical item passes at every corner and mode | none: every electrical item passes | none: every electrical item passes |
| clk_core port skew, slow corner (limit 0.5 ns; shift 1.2 ns) | 0.754 ns; shift 1.473 ns | 0.586 ns; shift 1.339 ns | 0.598 ns; shift 1.345 ns | 0.270 ns (spi_ready); shift 0.804 ns (group_mismatch[12]); pass | 0.143 ns (spi_ready); shift 0.798 ns (group_mismatch[12]); pass |
| clock tree insertion / skew | 5.175 / 2.308 ns | 5.014 / 2.139 ns | 5.024 / 2.146 ns | 4.953 / 2.068 ns | 4.953 / 2.081 ns |
| idle / partial power | 8.42% / 39.15% | 8.40% / 39.13% of 63.855 mW | 8.40% / 39.16% of 63.879 mW | 8.37% / 39.12% of 63.849 mW | 8.35% / 39.12% of 63.859 mW |
| sign-off verdict | SIGNOFF FAIL (clocks; open: slack, electrical) | SIGNOFF OPEN: 26 passed; open: slack, clocks, electrical (DRC, LVS, IR 0.555%, gate-level and netlist checks pass) | SIGNOFF FAIL: 27 passed; failed: electrical, only because its pending row has nothing under it; open: slack, clocks (DRC, LVS, IR, gate-level and netlist checks pass) | SIGNOFF OPEN: 28 passed; open: slack (clocks, electrical, DRC, LVS, IR 0.555%, gate-level and netlist checks pass) | SIGNOFF PASS: 29 passed |

Run r24f takes r24's layout after its second ECO round and runs the third
round again at commit `a86331f`, whose margin check finds SRAM bus pins
(54 input and 63 DOUT pins buffered), then the final and GDS stages, the
sign-off command and `make checks`. It is a trial of that fix, not a run from
an empty build folder.

## Release 1.0

Release 1.0 is commit `ffb519f`, built as run r23 (runs/r23_release.rst).
`make signoff` ran in a clean clone with an empty build folder: the flow
from the RTL to the GDS, then the sign-off command with `--record` and the
project's checks beside it. The clone was started at `cd2ff96` and moved
forward to `ffb519f` while the flow ran; the commits in between change only
the ECO script, the specification, the pending list and run records, and
the ECO stages ran from `ffb519f`'s script, so every stage was built from
`ffb519f`'s sources (the record gives the times). Its first sign-off run
was killed by the kernel's out-of-memory killer, with two sign-off runs and
the power simulations on the machine at once; `make signoff` was run again
in the same clone, with every flow stage up to date. Its second sign-off
run ended **SIGNOFF FAIL**: 26 passed; failed: clocks; open: slack,
electrical (4,499 s for its longest check, rtl), with the same counts of
passed items and the same printed failures as the `--release` run, and it
renewed runs/signoff.csv with r23's figures. Its project checks ended with
clock_tree failing (insertion and skew) and every other check passing. `signoff run signoff/kladno_chip.toml --release -D
build=build/flow` on the same build: **SIGNOFF FAIL**, 26 checks passed;
slack, clocks and electrical failed, since a release run counts an open item
as a failure, and record failed because runs/signoff.csv still held run
r17's figures.

To rebuild the release and its hand-off views:

    git checkout ffb519f
    make signoff            # flow, sign-off command and project checks
    make views power pinout # from build/flow and build/signoff/full

`make views` needs a sign-off run's report and parasitics, by default in
build/signoff/full. For r23 the views were made with `make views
SIGNOFF_OUT=build/signoff/release` from the `--release` run's parasitics, and
every view was read back by its tool (VIEWS PASS). The flow takes about three hours at 8 threads and the
sign-off command about an hour more.
