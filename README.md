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

The repairs in the RTL of this commit are in **no signed-off layout**. The
last finished and signed-off layout is run r29 (runs/r29_empty_folder.rst):
`make signoff` at commit `beff373`, in a clean clone with an empty build
folder, ended **SIGNOFF PASS**. Its RTL has every fault that the repairs
below mend, and its core ring has the 4.0 um TopMetal2 gaps of Known
issues. Timing is flat, because the chip is one level with no hardened
partitions. Release 1.0 (run r23) is the last `--release` run.

The repairs are: detections in slots 94 and 95 of a dwell's final step
become candidates; an ENERGY_DATA read no longer disturbs the energy window
it meets; a confirm-group lane sums only the steps of the cell it holds
(review case T5); the clock update wraps its code innovation into one code
period and commits the whole clock state in one cycle; running stays 1
until the last pass's energies are written, and BIST starts only once the
clock update and the last records are done; a covariance write to a channel
that was disabled or had D <= 0 at the dwell start gives the dwell's kept
covariance back at once (T2); after a dwell-ending write in a final step the
rest of that step stays idle (T3); the walk is faster on narrow and thin
channels, although some passes still start late (Open items); and a later
step of a dwell, or the rest of a dwell after a table write, keeps the
empty shells and row bands that still hold. The SPI input delays count from
the SCK fall. The bench has a directed case for each, which fails on the
earlier RTL.

Run r49 (runs/r49_walk_word.rst) lays out this commit's RTL from an empty
build folder and is not finished. Runs r47 and r48, of the two RTL commits
before it, ended their global routes' setup repairs at -3.146 and -2.955 ns
on the walk's coefficient loads and were stopped. Run r46
(runs/r46_ring_spacing.rst) is the layout of commit `2743942`, whose RTL
holds every repair above except the kept shells and bands. It reached the
GDS, the first finished layout with the 5.0 um core ring and the GDS
stage's fill to the density minimum, and its final report misses setup by
0.01 ns at the slow corner, on the walk's kept-covariance check (hold
+0.10 ns). The sign-off command's slack check on it reads -0.008 ns in
func and bist at the slow corner, 1 of 24,330 endpoints (check_count[1] to
check_sum[18]), and `make signoff` on it ended **SIGNOFF FAIL** with 28
checks passed and slack failed alone. drc (3 of 3, M2.j among them), lvs
(27 of 27), ir, gatesim and rtl pass on it, and the project's TM2.bR check
finds no marker; the clock tree (insertion 6.409 ns,
skew 3.346 ns) and the 52% utilization (54.56%) fail as before. Three ECO rounds
after the flow's four, the last with a wider setup margin, moved that path
between -0.07 and -0.01 ns without closing it. Run r44 (runs/r44_layout.rst), the layout of the RTL before the
walk's row bands (`7687bf5`), ended **SIGNOFF FAIL** on M2.j alone (the
die's Metal2 density, 34.70% against at least 35%) with timing met in every
mode and at every corner. Run r45 (runs/r45_layout.rst) is r44's layout
with the GDS stage's new fill (35.77% of Metal2 by the stage's figures) and
was not given to the sign-off command.

## Targets and results

Every row is run r44 (`make signoff` at commit `7687bf5` from an empty
build folder, whose RTL and bench are this commit's without the walk's row
bands, its kept shells and bands and its prefix adders, and without their
bench cases, SIGNOFF FAIL on drc):
the sign-off command's run in `make signoff` and the project's checks
beside it, unless the run column names another run. Where a cell gives only
a check's item count, its figures were not read from the run's reports.

| target | specification | measured | run |
|---|---|---|---|
| pass length | 1,200 cycles, no gap | 1,200 in the workload; passes start late under a nearly singular clock covariance (2,886 cycles, pass_intervals.py case clock4) and on some narrow, wide and thin channel sets (Open items) | r44, signoff bench |
| last replay word to energies written and tested | at most 48 cycles | 37 | r44, signoff bench |
| confirmed peak to every ellipse updated | at most 1,200 cycles | 954 | r44, signoff bench |
| mutants | 85% of all, 70% of control | 86.7% and 85% (26 of 30, 17 of 20) on this commit's RTL; the seven survivors cannot be seen at the pins (specification, Verification); r44's check passes on its RTL (2 of 2 items) | make ci at `3d0079e` and r44, signoff mutants |
| coverage | 90% of lines and branches | 99.03% of lines, 98.14% of branches on this commit's RTL; r44's check passes on its RTL (3 of 3 items) | make ci at `3d0079e` and r44, signoff coverage |
| clk_core 8.6806 ns, timing closed in every mode | no negative slack at the slow and fast corners | met: setup +0.200 ns in func and bist at the slow corner (the walk's c_less_one[1] to anchor_step_left[1]), +3.340 ns typical, +5.058 ns fast; shift +5.593 ns slow; hold +0.198 ns slow, +0.146 ns typical, +0.100 ns fast (57 of 57 items) | r44, signoff slack |
| global route overflow | 0 | 0 in the first global route and after the grt stage's antenna repair (16 tracks over after its repair route) | r44, flow |
| detailed route violations | 0 | 0 in the router after routing and after each ECO round; sign-off routing passes (6 of 6) | r44 |
| cells | about 31,000 planned (59,000 after the first full pass); sign-off allows 1.5 times the limits' 62,000 | 68,944 synthesized, 92,745 standard cells after layout; sign-off size passes | r44 |
| utilization | 52% | **missed**: 53.48% on the routed layout (pending list) | r44, scripts/utilization.tcl |
| die area | 8,488,000 to 8,489,000 um^2 | 8,488,500 um^2 (sign-off figure 8.4885e6); goals pass (5 of 5) | r44, signoff goals |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | **missed**: 4.793 ns and 1.977 ns, extracted (r29: 4.953 and 2.081 ns; r10: 3.671 and 1.618 ns) | r44, scripts/clock_tree.tcl |
| clock pin slew | 150 ps at the typical corner | met: signoff clocks passes (33 of 33 items) | r44, signoff clocks |
| port registers near the mean clock arrival | 3% of the period or 500 ps; 1.2 ns in shift | met: signoff clocks passes (33 of 33 items) | r44, signoff clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner and mode (28 of 28 items) | r44, signoff electrical |
| flops behind clock gates | at least 90% | 94.8% (10,816 of 11,413) | r44, scripts/gated_flops.tcl |
| scan shift, 8 chains | 0011, all-ones, all-zeros | passes on the final netlist | r44, scripts/scan_shift.py |
| no control output unknown after reset | four-state simulation | passes on the final netlist; on the RTL it passes at `4f8bea0` (11,236 register bits), whose check leaves out Yosys's memory-read temporaries, and was not measured at `7687bf5` | r44, scripts/reset_four_state.py |
| memory BIST on the final netlist | passes, a planted fault detected | clean run passes at all 8 starts; a stuck cell in buf_ram4, energy_ram1 or the table is reported in BIST_RESULT at all 8 starts | r44, scripts/bist_fault.py |
| idle and partial power | 15% and 40% of full load | 7.27% and 38.77% (4.611 and 24.584 mW of 63.407 mW), pass; clock tree 35.1% of full load (22.266 mW) | r44, scripts/power_ratios.py, final netlist with extracted parasitics |
| idle SRAM enables | energy never, buffer only on writes | met | r44, scripts/power_ratios.py |
| static IR drop | 2% at 1.25x full load (1.6% at the workload) | passes (2 of 2 items) | r44, signoff ir, all twelve core supply pads as sources |
| DRC, LVS | clean | **DRC fails** on M2.j: the die's global Metal2 density is 34.70%, at least 35% required (3 of 4 items pass: the other density rules and the main deck). LVS passes (27 of 27). Run r45's GDS of the same layout, whose Metal2 fill gives 35.77% by the GDS stage's figures, has not been through sign-off. Run r46's GDS (the new fill, 35.55% of Metal2 by the stage, and the 5.0 um ring) passes drc (3 of 3: GDS against the database for wires and cells, and the main deck of 591 KLayout rules with density, 0 markers; the extra rules not run) and lvs (27 of 27) in its own sign-off, which fails on slack. The kit's extra rules have not been run on r44's or r45's GDS; on r29's GDS they pass. **TM2.bR missed**: the core ring's TopMetal2 lines are 4.0 um apart in r44, r45 and every signed-off layout, 2 markers against the kit's recommended 5.0 um, which the sign-off command does not show (Known issues); run r46's GDS, with the 5.0 um ring, has none | r44, signoff drc and lvs; extra rules: signoff/kladno_chip_extra_rules.toml on r29's GDS |
| gate-level simulation, netlist against RTL | every run on both netlists; proof or random cycles | gate simulation passes (24 of 24); the final netlist matches the RTL (rtl, 6 of 6); the final netlist matches the synthesized netlist (equiv, 6 of 6) | r44, signoff gatesim, rtl and equiv |

## Known issues

Misses against the kit's rules or the project's limits that the sign-off
command does not show, by the name of the check that finds them:

- `kladno_chip:drc:rule/TM2.bR`: 2 markers in every finished layout,
  run r29's signed-off one and runs r44 and r45 among them, at (1456.32,
  344.88) and (1456.32, 2569.50). They are the gaps between the core ring's
  VDD and VSS lines on TopMetal2 along the south and north sides: 4.0 um
  between two 10 um lines over 2,219 um, where the kit's recommended rule
  asks 5.0 um beside a line wider than 5.0 um over a run of more than
  50 um. The kit's deck (topmetal2 table) does not mark them, since it
  checks the rule as a separation between TopMetal2 and its wide parts,
  which leaves out two wide lines; `scripts/tm2_wide_space.py` checks the
  rule as written and gives these 2 markers on the PDN stage of commit
  `807ea6c`, whose power grid script, floorplan and outline are those of
  r29, r44 and r45 (run r46, runs/r46_ring_spacing.rst). The flow now
  spaces the ring's lines 5.0 um apart, and the same check gives no marker
  on r46's PDN stage, placed database and GDS (after its fourth ECO round
  and its final one). No signed-off layout has that ring, so the miss stands for the
  layout to be handed over until one is.

## Open items

The repairs of this RTL are in no signed-off layout. Its layout, run r49
(`make gds` at `3d0079e` from an empty build folder), is not finished, and
needs the rest of the flow and the sign-off command's whole run. Whether
its ECO rounds close timing is open. The run before it, r48 at `5e4beb3`,
ended its global route's setup repair at -2.955 ns on the walk's
coefficient loads, against -0.95 ns in run r46, whose RTL lacks the kept
shells and bands. On that path the launch clock arrives 2.0 ns after the
capture clock, although both registers hang below the walk's clock gate
(the clock tree's spread, pending list), one buffered wire of the
kept-covariance select takes 1.47 ns, and the sum after the select still
passes about 25 cells, although the RTL builds it from the prefix adder;
the synthesis mapping at its delay target probably restructures the
adder, which was not checked further (runs/r48_walk_adders.rst). r49 takes
the select off that path, and its global route's setup repair ended at
-1.290 ns on the clock update's accumulator, with the walk's loads no
longer at the top (runs/r49_walk_word.rst). Run r46, the layout of `2743942`, reached the GDS with the
5.0 um ring and the new fill. Its final report read -0.05 ns after the
flow's four ECO rounds, -0.01 ns after a fifth, -0.05 ns after a sixth and
-0.07 ns after a seventh with a wider margin, so the rounds stop converging
there, and the layout after the fifth round is the one taken on
(runs/r46_ring_spacing.rst).

The pending list (`signoff/pending`) holds each open item with its figure
and run: the clock tree's insertion and skew, the ECO's repair without
buffering, late passes on narrow and thin channels, the clock update's
noise for finer Doppler steps, the SRAM pins whose registers the RTL
shares, and the utilization, over 52% since the repairs. None of them is a
sign-off check.

Passes still start late on some narrow, wide and thin tilted channel sets,
mostly at 16 lanes, and on sets under a nearly singular clock covariance
(specification, Walk throughput). `scripts/pass_intervals.py`
runs the scheduler alone and fails when a pass starts more than 1,200
cycles after the one before. Such a clock covariance (CLK_P11 1,833,
CLK_P12 18,592 and CLK_P22 190,745, correlation 0.994) makes every
channel's ellipse thin, tilted and long in Doppler. The walk at `b96ae8e`
keeps, for each such channel, the band of rows that can hold a cell of the
next shell, and walks only that band. On case clock4 (four channels) the
script then gives 1,200 cycles at both lane counts, against 2,886 and 4,674
before, and on clock8 (eight channels) 1,200 at 12 lanes and 1,614 at 16
lanes, against 2,732 and 3,524. A later step of a dwell starts from the
empty shells and bands kept at the dwell start, and a table write clears
none of them within the dwell. In the bench's ellipse run (make ci at
`d0bb7b0` and again at `3d0079e`, 12 lanes) eight channels whose word 0 is written again during
the search (correlation 0.969) give 1,785 cycles, and ten channels in
dwells of two steps after written dwells (0.993) give 1,739, against 3,990
and 4,063 when both were cleared. This walk is in the RTL only and in no
finished layout. The walk also starts each row from the last anchor step, reuses the
previous row's column ends, leaves out the inner rows of shells that hold
anchors only and passes over shells that a visit has shown empty, on top of
trial x41's shorter products. On the other sets the script gives 1,559
cycles at 12 lanes and 1,888 at 16 lanes (narrow set a6), down from 4,602
and 4,861, and the a = 2,694 thin tilted channel runs on time at both lane
counts. The remaining wait is the channel setup of the visits that hold
cells, and rows without a cell of the shell on wide and tilted channels.
The row bands are the fourth
attempt on record (the pending list gives all four), so the item stays
open with these figures.

The walk and the kept-covariance check cost area. Run r44's synthesis
gives 68,944 cells and 1,079,063 um^2 against 63,173 cells and 1,022,178
um^2 for the earlier repairs (run r40), the scheduler growing from 17,240
to 21,681 cells, and its layout ends at 53.48% of the fixed core
(scripts/utilization.tcl), over the 52% utilization target. The outline is
fixed, so the item stays open in the pending list with that figure.

Weak points of the current design and bench, found while the repairs of
this RTL were made:

- A candidate from slot 94 or 95 of a dwell's final step makes its channel
  confirming at once, but its group counts only from the dwell start after
  the next, so it confirms one dwell later than other candidates. In the
  dwell between, the channel's walk cells are still searched, and for table
  writes it counts as it stood at that dwell start although FLAGS shows it
  confirming (specification, Candidates and confirmation).
- The T4 case in the update run catches a walk that reserves confirm slots
  only for channels that have just become confirming, but not one that reads
  the live confirming mask; no run changes the mask within a dwell after a
  confirm slot.
- The ENERGY_DATA read case sweeps the read across the energy window's start
  in whole cycles; two of its twelve offsets met the fault on the faulty
  RTL. The moved-row case covers a change of h from 16 to 4 by a covariance
  write, not one made by a clock update.
- The clock-register case reads two registers during each update (CLK_BIAS
  and CLK_P11, then CLK_P22 and CLK_P12); CLK_DRIFT and CLK_BLOCK are read
  only before and after it.
- The late-pass cases in the ellipse run check only the first 12 pass
  starts of the search, at the chip's 12 lanes, with a thin tilted channel
  alone and with a set of 15 narrow channels, and the first 40 with one
  channel under the nearly singular clock covariance. Later dwells and 16
  lanes are measured only by `scripts/pass_intervals.py`, and the bench's
  other runs do not report their pass intervals. No chip-level run has the
  eight channels of case clock8 with detections and clock updates, in which
  the walk holds four of them in a confirm dwell.
- The empty-shell count, the row bands and the inner-row reflection of the
  walk rest on the argument in the specification and on comparing the cells
  of this walk with the earlier one (`pass_intervals.py --cells --compare`,
  every case at both lane counts, and for the row bands also 40 random sets
  under thin clock covariances with dwells of 1 to 3 ms, run once outside
  the repository); they are not proven. One control mutant of the row bands
  (the band's top loaded in every cycle of its state rather than at the
  state's exit) ends with the same value and cannot be seen.
- The kept-covariance check adds a walk read of the written channel's word
  0 right after an SPI word 1 write. That no SPI access then waits more than
  16 cycles rests on the length of an SPI frame; no run measures it.
- The early-write cases check the chip's energies only; the bench cannot see
  walk_channels or mapping_lost.
- The two cases of kept shells and bands (a word 0 written again, dwells of
  two steps) reach the fault only because of where their walks stand at the
  writes and step starts: without its writes the second case peaks at 1,550
  cycles. A change of walk speed or order can move that point, and the bench
  does not check that the late visit depends on the kept records. Their
  limit of 2,869 cycles (the thin tilted channel with a = 2,694 before the
  walk's speed-ups) is loose against the 1,739 and 1,785 cycles of this RTL,
  so a partial loss of the kept records would pass. The first case has a
  pass of 1,773 cycles without its write as well. The 1,550 and 1,773 cycles
  come from runs of the same inputs from a fresh start, made outside the
  repository with a bench that is not committed.
- The bench's twelve runs take about 70 s together, against the 40 s that
  sign-off's note asks for, which slows gate simulation and mutants.

The kit's extra DRC rules, which whole runs leave out, have not been run on
run r44's GDS (about four hours at six jobs on this die). They ended on run r18's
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
| `scripts/` | project checks: floorplan and scan settings, TopMetal2 space beside wide lines (TM2.bR), scan shift, four-state reset, clock tree, utilization, gated flops, power ratios, memory BIST with a planted fault; hand-off views, pinout, unit picture, IR sources |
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
and unconnected supplies, the floorplan and scan-settings check, the
TopMetal2 wide-line space check (TM2.bR) on its bad and good cases and on
the placed database's DEF, and `signoff run --early` on the placed database.

`make gds` builds the chip from the RTL to the GDS with the pad ring, seal
ring and fill, one script per stage (synth, floorplan, pdn, place, cts, grt,
route, four ECO rounds, final, gds), each restarting from its own saved
database when its scripts change. `make checks` runs the project's own checks
on the final database and GDS, the TopMetal2 wide-line space among them, and `make signoff` rebuilds everything and runs the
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

Run r49 (runs/r49_walk_word.rst) is `make gds` at commit `3d0079e` in a
clean clone with an empty build folder, the layout of this commit's RTL
(70,636 cells, 1,113,843 um^2). The clock tree stage read setup -0.70 ns
and hold +0.09 ns, and the global route's setup repair ended at -1.290 ns
on the clock update's accumulator (r46: -0.952 ns). The grt stage ended at
-1.36 ns (TNS -325.95 ns) and hold -0.23 ns on its estimate. The detailed
route ended with no violation, and the first ECO round starts from setup
-3.03 ns (TNS -1,761.74 ns) and hold -0.60 ns on extracted parasitics
(r46: -4.53 ns, TNS -380.31 ns). That round was running when this commit
was made.

Run r48 (runs/r48_walk_adders.rst) is `make gds` at commit `5e4beb3`, the
walk's coefficient sums and the kept-covariance check's sum on the prefix
adder. It synthesizes to 70,795 cells and 1,114,233 um^2; the clock tree
stage read setup -0.22 ns and hold +0.07 ns, and the global route's setup
repair ended at -2.955 ns on the walk's coefficient loads. It was stopped in
the grt stage's hold repair for r49.

Run r47 (runs/r47_walk_mend.rst) is `make gds` at `98728cb`, the RTL with
the kept shells and bands before the prefix adders (71,018 cells). Its
global route stopped on GRT-0228, an edge's usage wrapped to 65535 in the
setup repair after the first route had taken one clock net's non-default
rule off (GRT-0273). Since `55b9a9b` the grt stage takes the clock tree's
223 non-default rules off before the first route, which shortens it; run
r49's repair route still wrapped edge usages, without stopping. The second attempt, at
`55b9a9b` in the same clone, ended the setup repair at -3.146 ns on the
walk's coef_a[19], and the run was stopped there for r48.

Run r46 (runs/r46_ring_spacing.rst) is `make gds` at commit `2743942` in a
clean clone with an empty build folder, resumed at its second ECO round in
a clone of `21ce599` (the same RTL and flow) over the same build folder:
the core ring's 5.0 um space and the walk's row bands, whose RTL
synthesizes to 69,813 cells. Its detailed route has no DRC violation and
starts the ECO at setup -4.53 ns (TNS -380.31 ns) on extracted parasitics.
The four ECO rounds reached -1.93, -0.41 and -0.11 ns at the starts of
rounds 2 to 4, and the final report read -0.05 ns (TNS -0.05 ns), hold
+0.10 ns. A fifth round by `scripts/eco/extra_round.sh` (commit `b24df11`,
outside the flow and CI, run on this build folder) swapped pins on the two
failing paths and left -0.01 ns; a sixth left -0.05 ns and a seventh,
with a setup margin of 0.15 ns (ECO_SETUP_MARGIN, commit `2b7a577`),
-0.07 ns, and both were set aside.
The GDS stage then ran on the fifth round's layout.

Run r45 (runs/r45_layout.rst) is `make final` at commit `5b69012` in a
clean clone with an empty build folder, then `make gds` and the hand-off
views at `afc20be`, whose only change to the flow is the GDS stage's fill
to the density minimum. Every stage gave run r44's figures (setup +0.20 ns,
hold +0.10 ns in the final report), as the flow is deterministic at 8
threads, but took 25,745 s (7.2 hours) on this machine against r44's
15,261 s. The GDS stage closed the Metal2 fill to a 5.6 um pitch (35.77% of
the die by its figures, against 34.70% at 5.8 um). The sign-off command was
not run on it.

Run r44 (runs/r44_layout.rst) is `make signoff` at commit `7687bf5` in a
clean clone with an empty build folder: the flow from the RTL to the GDS,
then the sign-off command with `--record` and the project's checks beside
it. Its synthesis, floorplan, placement, clock tree, global route and
detailed route are the same as run r43's, figure for figure (68,944 cells;
-2.25 ns, TNS -385.09 ns and hold -0.07 ns on the extracted routes before
the ECO). Its four ECO rounds ran with the step that sizes up or buffers
slow drivers on paths near the margin, which r43's rounds did not have.
It ended at setup +0.20 ns, TNS 0 and hold +0.10 ns in the flow's final
report (53% of the fixed core; 53.48% by scripts/utilization.tcl). The
sign-off command ended **SIGNOFF FAIL**: 28 passed, failed: drc, on M2.j
alone (the die's global Metal2 density 34.70% against 35%). The slack
(+0.200 ns setup, +0.100 ns hold), electrical, clocks, LVS, IR, gatesim,
rtl, equiv, bench, coverage and mutants checks pass. The project's checks
fail the clock tree's insertion and skew and the 52% utilization target;
the four-state reset check on the RTL stopped unmeasured on a Yosys
temporary of the energy unit and passes at `4f8bea0` on the same RTL.
The hand-off views were not written by `make views` from this run (the
SPI figures in the integration notes come from the same script run by hand
on its sign-off SPEF). The Metal2 density needs more Metal2 fill or less
blocked fill area in the GDS stage, and a new GDS and sign-off.

Run r43 (runs/r43_layout.rst) is the layout of the same RTL before that
step: its final report gave setup -0.13 ns (TNS -0.26 ns) and hold
+0.10 ns, behind an sg13g2_nand4_1 in the walk's cell builder driving
0.085 pF at 1.54 ns of slew. Its sign-off was stopped unfinished, so it has
no verdict.

Runs r40 and r40b (runs/r40_repairs.rst) laid out the earlier repairs, up
to T3, at `843345e`; r40b reached the GDS with setup -0.39 ns in the flow's
own timing and was not given to the sign-off command, because the RTL had
moved on.

Run r29 (runs/r29_empty_folder.rst) is `make signoff` at `beff373` in a
clean clone with an empty build folder, which ended SIGNOFF PASS. Its
synthesized netlist, every layout database and the final netlist have the
same SHA-1 as run r26's (runs/r26_closure.rst). The closure runs before it,
r23 to r26, are in the run table (runs/index.rst) and their records.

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
every view was read back by its tool (VIEWS PASS). The flow took 15,261 s (4.2 hours) at 8 threads from synthesis to the GDS
in run r44, and the sign-off command took 6,521 s (its longest check, rtl) more.
