# Kladno-ACQ

Kladno-ACQ is a GNSS reacquisition correlator in IHP SG13G2. It keeps the last
2 ms of 2-bit I/Q samples from the RF front end in five SRAMs and replays the
newest millisecond, 16 samples per core cycle, to 12 correlator lanes at
115.2 MHz. An ellipse scheduler hands the lanes delay-Doppler cells in order of
increasing Mahalanobis distance inside each channel's 3-sigma ellipse, the
energy unit accumulates and confirms peaks, and a clock update recentres every
other channel's ellipse after each confirmed peak. A navigation processor runs
it over SPI. The chip is one flat core with nine SRAMs inside a 50-pad ring.

![placed layout](runs/r05_placed.png)

The design is **not signed off**. It has been taken through placement with
scan chains and a first clock tree with timing repair at both corners. The
first global route did not remove its overflow and was stopped (run r07).
Routing, the GDS and the whole sign-off run are the next stages. Every open item is listed in `signoff/pending`. Timing is
flat, because the chip is one level with no hardened partitions.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| pass length | 1,200 cycles, no gap | 1,200 | bench workload (signoff bench) |
| last replay word to energies written and tested | at most 48 cycles | 37 | bench workload |
| confirmed peak to every ellipse updated | at most 1,200 cycles | 961 | bench workload |
| clk_core 8.6806 ns, timing closed in every mode | WNS >= 0 after routing | not routed yet; +0.10 ns setup, +0.06 ns hold after the tree on placement estimates | r06 |
| global route overflow | 0 | 27,019 after one extra iteration, over the SRAM spine (missed) | r07 |
| placed WNS within 5% of the period | >= -0.43 ns | -0.245 func and bist (TNS -1.55), +6.798 shift | r05 |
| cells | about 31,000 (ceiling 62,000) | 59,216 synthesized | r05 |
| utilization | 52% | 46.2% after placement, 50.0% after the tree (routed figure not yet) | r05, r06 |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 3.98 ns and 2.43 ns (missed) | r06, scripts/clock_tree.tcl |
| flops behind clock gates | at least 90% | 91.6% | r06, scripts/gated_flops.tcl |
| scan shift, 8 chains | 0011, all-ones, all-zeros | passes on the placed netlist (not yet on a netlist with the tree) | r04, scripts/scan_shift.py |
| no control output unknown after reset | four-state simulation | passes on the RTL and the placed netlist | r04, scripts/reset_four_state.py |
| mutants | 85% of all, 70% of control | 27 of 30 (90%), 18 of 20 (90%) | signoff mutants |
| coverage | 90% of lines and branches | 98.78% of lines, 97.77% of branches | signoff coverage |
| idle and partial power | 15% and 40% of full load | 8.2% and 44.6% (partial missed) on the placed netlist, estimate without tree or parasitics | r05, scripts/power_ratios.py |
| idle SRAM enables | energy never, buffer only on writes | met on the placed netlist | r05, scripts/power_ratios.py |
| static IR drop | 2% at 1.25x full load | not measured yet | |

The placement figures (r05) come from commit `78e4544`, the clock tree and its
repair (r06) from `47becc3`, the scripts' figures from `362bbf2` on the r04 and
r06 databases, and the mutation and coverage figures from `3403aa0`.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `kladno_chip` (pads) and `kladno_core` |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, `bist.sdc`, and `flow.sdc` for the flow's repair |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks: floorplan and scan settings, scan shift, four-state reset, clock tree, utilization, gated flops, power ratios |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts), Yosys, OpenROAD, Verilator, KLayout and the IHP
SG13G2 PDK with its SRAM and I/O libraries (`PDK_ROOT`, default `/opt/pdk`),
and the ORFS IHP platform files (`FLOW_HOME`, default `/opt/orfs/flow`).

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/kladno_chip.toml --only lock,design,bench`, the
flow through detailed placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the floorplan
and scan-settings check, and `signoff run --early` on the placed database.
`make place` builds the placed database and its picture, and `make cts`,
`make grt`, `make route` and `make final` continue from it, each stage
restarting from its own saved database when its scripts change. `make checks`
runs the project's own checks on the final database, and `make signoff`
rebuilds everything, runs the whole `signoff` command and then the checks.
Results go to `build/`, which is best made a link to a cache folder.

RTL freeze has not been declared, because the clock tree and routing have not
yet shown whether they call for RTL changes.
