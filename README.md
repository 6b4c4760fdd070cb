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

The RTL of this commit has **not yet been laid out or signed off**. Since
the last signed-off layout it carries these repairs: detections in slots 94
and 95 of a dwell's final step become candidates; an ENERGY_DATA read no
longer disturbs the energy window it meets; a confirm-group lane sums only
the steps of the cell it holds (review case T5); the clock update wraps its
code innovation into one code period and commits the whole clock state in
one cycle; running stays 1 until the last pass's energies are written, and
BIST starts only once the clock update and the last records are done; a
covariance write to a channel that was disabled or had D <= 0 at the dwell
start gives the dwell's kept covariance back at once (T2); after a
dwell-ending write in a final step the rest of that step stays idle (T3);
and the walk is faster on narrow and thin channels, although some passes
still start late (Open items). The SPI input delays count from the SCK
fall. The bench has a directed case for each, which fails on the earlier
RTL. The repairs up to T3 were laid out as runs r40 and r40b
(runs/r40_repairs.rst), r40b to the GDS without sign-off. Run r43, `make
signoff` of this RTL from an empty build folder, had reached its first ECO
round when this was written (Closure runs).

The last signed-off layout is run r29 (runs/r29_empty_folder.rst): `make
signoff` at commit `beff373`, in a clean clone with an empty build folder,
ended **SIGNOFF PASS** (29 checks passed, none open), with setup +0.079 ns
and hold +0.091 ns at worst over every mode and corner. Its RTL still has
the faults listed above. Of the project's own checks on it, only the clock
tree's insertion and skew targets miss (4.953 ns and 2.081 ns against
3.5 ns and 0.6 ns), as on every run. Timing is flat, because the chip is
one level with no hardened partitions. Release 1.0 (run r23, below) is the
last `--release` run.

## Targets and results

The first rows are the RTL of this commit, from run v43 (`signoff run
signoff/kladno_chip.toml --only lock,design,bench,coverage,mutants` at
commit `cb811f1`, whose RTL and bench are this commit's). The layout rows
are run r29's (`make signoff` at commit `beff373` from an empty build
folder, whose layout is run r26's), with the earlier RTL: the sign-off
command's run in `make signoff` and the project's checks beside it, unless
the run column names another run.

| target | specification | measured | run |
|---|---|---|---|
| pass length | 1,200 cycles, no gap | 1,200 in the workload; passes start late on some narrow, wide and thin channel sets (Open items) | v43, signoff bench |
| last replay word to energies written and tested | at most 48 cycles | 37 | v43, signoff bench |
| confirmed peak to every ellipse updated | at most 1,200 cycles | 954 | v43, signoff bench |
| mutants | 85% of all, 70% of control | 86.7% and 90% (26 of 30, 18 of 20); the six survivors cannot be seen at the pins (specification, Verification) | v43, signoff mutants |
| coverage | 90% of lines and branches | 99.00% of lines, 98.00% of branches | v43, signoff coverage |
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
| idle and partial power | 15% and 40% of full load | 8.35% and 39.12% (5.335 and 24.981 mW of 63.859 mW), pass; clock tree 35.7% of full load (22.827 mW) | r29, scripts/power_ratios.py, final netlist with extracted parasitics |
| idle SRAM enables | energy never, buffer only on writes | met | r29, scripts/power_ratios.py |
| static IR drop | 2% at 1.25x full load (1.6% at the workload) | 0.56% on VDD (6.00 mV) and 0.42% on VSS (4.58 mV), pass | r29, signoff ir, all twelve core supply pads as sources |
| DRC, LVS | clean | DRC (main deck and density, 591 rules): passes. LVS passes (27 of 27 items: 703,702 instances, 82,868 nets, 34 ports). The kit's extra rules on r29's GDS pass (3 of 3, 14,186 s, 6 jobs; the 653 Pad.fR markers of the kit's bond pad against its I/O cell are noted and not counted) | r29, signoff drc and lvs; extra rules: signoff/kladno_chip_extra_rules.toml on r29's GDS |
| gate-level simulation, netlist against RTL | every run on both netlists; proof or random cycles | gate simulation passes (24 of 24); the final netlist matches the RTL (rtl, 6 of 6) and the synthesized netlist (equiv, 6 of 6) | r29, signoff gatesim and rtl |

## Open items

The pending list (`signoff/pending`) holds each open item with its figure
and run: the clock tree's insertion and skew, the ECO's repair without
buffering, late passes on narrow and thin channels, the clock update's
noise for finer Doppler steps, the SRAM pins whose registers the RTL
shares, and the utilization, over 52% since the repairs. None of them is a
sign-off check.

Passes still start late on some narrow, wide and thin tilted channel sets,
mostly at 16 lanes (specification, Walk throughput). The walk of this commit
starts each row from the last anchor step, reuses the previous row's column
ends, leaves out the inner rows of shells that hold anchors only and passes
over shells that a visit has shown empty, on top of trial x41's shorter
products. `scripts/pass_intervals.py`, which runs the scheduler alone, gives
a longest interval between pass starts of 1,559 cycles at 12 lanes and 1,888
at 16 lanes (narrow set a6), against 1,200 and down from 4,602 and 4,861, and
the a = 2,694 thin tilted channel now runs on time at both lane counts. The
remaining wait is the channel setup of the visits that hold cells, and rows
without a cell of the shell on wide and tilted channels. This is the third
attempt on record (the pending list gives all three), so the item stays
open with these figures.

The walk and the kept-covariance check cost area. Run r43's synthesis
gives 68,944 cells and 1,079,063 um^2 against 63,173 cells and 1,022,178
um^2 for the earlier repairs (run r40), the scheduler growing from 17,240
to 21,681 cells. Run r40b's layout of the earlier repairs already ended at
52.34% of the fixed core, so this RTL's layout is expected to exceed the
52% utilization target. The new walk logic has been timed only on an
unplaced netlist of the scheduler (worst +0.67 ns at the slow corner).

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
- The late-pass case in the ellipse run checks only the first 12 pass
  starts of the search, at the chip's 12 lanes, with a thin tilted channel
  alone and with a set of 15 narrow channels. Later dwells and 16 lanes are
  measured only by `scripts/pass_intervals.py`, and the bench's other runs
  do not report their pass intervals.
- The empty-shell count and the inner-row reflection of the walk rest on the
  argument in the specification and on comparing the cells of this walk
  with the earlier one (`pass_intervals.py --cells --compare`, every case
  at both lane counts); they are not proven.
- The kept-covariance check adds a walk read of the written channel's word
  0 right after an SPI word 1 write. That no SPI access then waits more than
  16 cycles rests on the length of an SPI frame; no run measures it.
- The SPI input delays from the SCK fall and the spi_cs_n to spi_miso bound
  have been timed only on run r40's first global route (integration notes,
  SPI timing). The integration notes' SPI table is still release 1.0's,
  timed from the SCK rise, and no hand-off SDC has been written from a
  layout of this RTL.
- The early-write cases check the chip's energies only; the bench cannot see
  walk_channels or mapping_lost.
- The bench's twelve runs take about 70 s together, against the 40 s that
  sign-off's note asks for, which slows gate simulation and mutants.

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

Run r43 (runs/r43_layout.rst) is `make signoff` of this RTL in a clean
clone with an empty build folder. Synthesis to the clock tree ran at
`cb811f1`, with the clock tree stage's own SRAM clock buffers (trial x42 on
the earlier RTL: the grt stage in 2,454 s against r40b's 5,232 s, hold
-0.06 ns against -0.76 ns after its repairs; runs/r40_repairs.rst). Its grt
stage stopped on RSZ-0025, because this RTL is over 52% after the tree and
the setup repair was capped there, and ran again at `5c609a7` with a cap of
55%. Its first ECO round stopped on EST-0104 in the clock gate enable pass,
and the run went on from its routed database at `b218182`. When this was
written it had routed with no DRC violation (setup -2.25 ns, TNS -385 ns,
hold -0.07 ns on the extracted routes before the ECO, 53.11% after the grt
stage) and was in its first ECO round; nothing of this RTL has been given
to the sign-off command.

Runs r40 and r40b (runs/r40_repairs.rst) laid out the earlier repairs, up
to T3, at `843345e`. r40 stopped in its global route stage, and r40b, rerun
from r40's clock tree with the later global route and ECO scripts, reached
the GDS with setup -0.39 ns (TNS -1.53 ns) and hold +0.08 ns in the flow's
own timing and 52.34% utilization. Neither was given to the sign-off
command, because the RTL had moved on.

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
every view was read back by its tool (VIEWS PASS). The flow took about 4.7 hours at 8 threads in runs r40 and
r40b (synthesis to the clock tree in r40, the rest in r40b), and the
sign-off command takes about an hour more.
