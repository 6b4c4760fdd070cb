# Kladno-ACQ

Kladno-ACQ is a GNSS reacquisition correlator in IHP SG13G2. It keeps the last
2 ms of 2-bit I/Q samples from the RF front end in five SRAMs and replays the
newest millisecond, 16 samples per core cycle, to 12 correlator lanes at
115.2 MHz. An ellipse scheduler hands the lanes delay-Doppler cells in order of
increasing Mahalanobis distance inside each channel's 3-sigma ellipse, the
energy unit accumulates and confirms peaks, and a clock update recentres every
other channel's ellipse after each confirmed peak. A navigation processor runs
it over SPI. The chip is one flat core with nine SRAMs inside a 50-pad ring.

![placed cells of run r22 by unit](runs/r22_placed_units.png)

The design is **not signed off**, and release 1.0 has not been made. The
last complete layout is run r20 (runs/r20_closure.rst), whose figures below
come from `signoff` runs in parts and from the project's checks. The release
run r22, `make signoff` from a clean checkout with an empty build folder,
stopped in the second ECO round when that round's global route ended with
three cells at an overflow of one (runs/r22_release_attempt.rst), so neither
the whole `signoff` command nor `--release` ran on it. Up to that point r22
had closed most of r20's timing gap in the flow's own estimate (setup -0.31 ns
before the second round's repair and -0.08 ns after it, against r20's -0.85
and -0.53 ns), with the energy unit's SRAM address no longer passing an 11-bit
divide by 3. Letting that global route pass its congestion to the detailed
router moved the stop to the antenna round's detailed route (DRT-0352), so
the stop is open. r20's misses stand: the BIST collars' compare after
an SRAM's DOUT misses setup by 1.04 ns, one hold path misses by 0.05 ns, 31
pins are over the slew limit, one clock pin's slew is over its limit, the
clock tree misses its insertion and skew, and DRC finds two items. r22
carries fixes for the two DRC items, the shared write word's slew and the
clock pin's slew that no sign-off run has judged yet. Every open item is in
`signoff/pending`. Timing is flat, because the chip is one level with no
hardened partitions.

## Targets and results

Figures are from run r20 (flow of commit `adcdc45`, sign-off and project
checks at commit `dfaa350`, which changed no flow script, constraint or RTL)
unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| pass length | 1,200 cycles, no gap | 1,200 | r20, signoff bench |
| last replay word to energies written and tested | at most 48 cycles | 37 | r20, signoff bench |
| confirmed peak to every ellipse updated | at most 1,200 cycles | 961 | r20, signoff bench |
| clk_core 8.6806 ns, timing closed in every mode | no negative slack at the slow and fast corners | **missed**: setup -1.043 ns in func and bist at the slow corner (19 endpoints, the BIST collars' compare after DOUT), hold -0.049 ns in func, shift and bist at the fast corner (one endpoint); run r18, on the older RTL, passed (setup +0.017 ns, hold +0.056 ns) | r20, signoff slack |
| global route overflow | 0 | 0 (after 18 extra iterations) | r20 |
| detailed route violations | 0 | 0 in the router after routing and each ECO round; sign-off routing passes (6 of 6) | r20 |
| cells | about 31,000 planned (59,000 after the first full pass); sign-off allows 1.5 times the limits' 62,000 | 62,846 synthesized, 85,830 after layout; sign-off size passes | r20 |
| utilization | 52% | 51.79% on the routed layout | r20, scripts/utilization.tcl |
| die area | 8,488,000 to 8,489,000 um^2 | 8,488,540 um^2 (2,912.64 x 2,914.38 um) | r20, signoff goals |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | **missed**: 4.449 ns and 1.714 ns, extracted (r18: 4.192 and 1.789 ns; r10: 3.671 and 1.618 ns) | r20, scripts/clock_tree.tcl |
| clock pin slew | 150 ps at the typical corner | **missed** on one pin: 257.8 ps at a clk_sample flop in every mode, every other pin within | r20, signoff clocks |
| port registers near the mean clock arrival | 3% of the period or 500 ps | passes, the clk_spi port skew in shift included (runs r17 and r18 missed it by 0.8 ns) | r20, signoff clocks |
| slew, capacitance, fanout | Liberty's and the SDC's limits | **missed**: 31 pins over the slew limit and 12 over capacitance at the slow corner (worst 1.78 ns against 0.60 at the buffer banks' shared write data); the spi_miso pad, timed at a 9.7 pF board load, is within its tables | r20, signoff electrical |
| flops behind clock gates | at least 90% | 94.5% (38 gates) | r20, scripts/gated_flops.tcl |
| scan shift, 8 chains | 0011, all-ones, all-zeros | passes on the final netlist | r20, scripts/scan_shift.py |
| no control output unknown after reset | four-state simulation | passes on the RTL and the final netlist | r20, scripts/reset_four_state.py |
| memory BIST on the final netlist | passes, a planted fault detected | clean run passes at all 8 starts; a stuck cell in buf_ram4, energy_ram1 or the table is reported in BIST_RESULT at all 8 starts | r20, scripts/bist_fault.py |
| mutants | 85% of all, 70% of control | 86.7% and 85% (26 of 30, 17 of 20); the seven survivors cannot be seen at the pins (specification, Verification) | signoff mutants on the RTL of r20 |
| coverage | 90% of lines and branches | 98.74% of lines, 97.82% of branches | signoff coverage on the RTL of r20 |
| idle and partial power | 15% and 40% of full load | 8.0% and 39.0% (5.135 and 24.931 mW of 63.915 mW), pass; clock tree 35.1% of full load | r20, scripts/power_ratios.py, final netlist with extracted parasitics |
| idle SRAM enables | energy never, buffer only on writes | met | r20, scripts/power_ratios.py |
| static IR drop | 2% at 1.25x full load (1.6% at the workload) | 0.54% on VDD (5.78 mV) and 0.45% on VSS (4.81 mV), pass (run r17, with six sources: 0.76% and 0.57%) | r20, signoff ir, all twelve core supply pads as sources |
| DRC, LVS | clean | DRC (main deck and density): **2 items**, 24 TopVia2 spacing errors (TV2.b) at one supply stub, which commit `de5ac02` moves (built in r22, not judged), and the whole die's Metal2 density under 35% (M2.j, denser fill in r22, not judged); the kit's extra rules on r20 found the same two items and none of their own. LVS passes (27 of 27 items) | r20, signoff drc and lvs; extra rules by signoff/kladno_chip_extra_rules.toml |
| gate-level simulation, netlist against RTL | every run on both netlists; proof or random cycles | gate simulation passes (24 of 24: every run on the synthesized and the final netlist from four starts); the final netlist matches the RTL (rtl, 6 of 6) and the synthesized netlist (equiv, 6 of 6) | r20, signoff gatesim and rtl |

## Open items

The pending list (`signoff/pending`) holds each miss with its figure and run:
setup and hold (slack), slew and fanout (electrical), one clock pin's slew
(clocks), the clock tree's insertion and skew, the ECO's repair without
rebuffering, four table-write cases of the third design review (T2 to T5),
late passes on thin channels, the clock update's noise for finer Doppler
steps, and the SRAM pins whose registers the RTL shares. The kit's extra DRC
rules, which whole runs leave out, ended on run r18's layout with no item
(3 of 3, after 19,125 s on one core). On run r20's layout, with the main
deck and density included (863 rules, 18,961 s on one core), they found only
the main deck's two items, M2.j and TV2.b, and nothing of their own. SRAM power rests on the macros' Liberty, whose energy per access is
fixed, so the SRAM figures in the power reports are estimates; the ratios
count standard cells only.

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
route, two ECO rounds, final, gds), each restarting from its own saved
database when its scripts change. `make checks` runs the project's own checks
on the final database, and `make signoff` rebuilds everything and runs the
whole `signoff` command on 8 cores with `--record`, which renews
runs/signoff.csv for its record check, with the project's checks beside it. Whole runs leave out the kit's extra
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

## Release 1.0

Release 1.0 has not been made. The release run r22 (`make signoff` from a
clean checkout of commit `197bb98` with an empty build folder) stopped in the
second ECO round (runs/r22_release_attempt.rst), and an earlier attempt,
r22a, was stopped in global route in favour of r22
(runs/r21_collar_trial.rst). Once the second ECO round's congestion at
channel A's east mouth is removed, the next release run is `make signoff`
from a clean checkout, followed by `signoff run
signoff/kladno_chip.toml --release -D build=build/flow` on the same build. The
flow takes about three and a half hours at 8 threads and the sign-off command
about an hour more. From that build, `make views` writes the hand-off views
once the sign-off run has written its parasitics, `make power` the power
reports and `make pinout` the pinout.

The last complete layout, run r20, is rebuilt by checking out commit
`adcdc45` and running `make gds BUILD=build/NAME`; its checks are the figures
in the table above.
