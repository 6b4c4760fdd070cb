# Kladno-ACQ

Kladno-ACQ is a GNSS reacquisition correlator in IHP SG13G2. It keeps the last
2 ms of 2-bit I/Q samples from the RF front end in five SRAMs and replays the
newest millisecond, 16 samples per core cycle, to 12 correlator lanes at
115.2 MHz. An ellipse scheduler hands the lanes delay-Doppler cells in order of
increasing Mahalanobis distance inside each channel's 3-sigma ellipse, the
energy unit accumulates and confirms peaks, and a clock update recentres every
other channel's ellipse after each confirmed peak. A navigation processor runs
it over SPI. The chip is one flat core with nine SRAMs inside a 50-pad ring.

![routed layout of run r16](runs/r16_final.png)

The design is **not signed off**. Runs r10, r12 and r14 to r16 took the whole
chip from the RTL to a GDS with the pad ring, the kit's seal ring and metal
and active fill. The present flow parts the SRAMs that abutted, keeps each
SRAM collar's registers apart, and repairs the routed layout in two ECO
rounds that route again only the nets they change. The whole `signoff`
command has been started three times and has not yet ended: on r10b and on
r12 the kernel's out-of-memory killer ended it while its DRC decks still
ran (beside other work), each time after every other check had reported;
the whole run on r14 was stopped before the session's end, after about three
hours, while two of its DRC decks (the flat deck of maximal rules takes
about four hours) still ran, so there is no `runs/signoff.csv` yet. On r16 every timing item of the
sign-off slack check passes in every mode and corner; the clock tree targets, a clock pin slew,
the clk_spi port skew, the partial-load power ratio, DRC, several
electrical checks and the bench's scan run on the final netlist still miss,
and every open item is listed in `signoff/pending`. Timing is flat, because
the chip is one level with no hardened partitions.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| pass length | 1,200 cycles, no gap | 1,200 | bench workload (signoff bench) |
| last replay word to energies written and tested | at most 48 cycles | 37 | bench workload |
| confirmed peak to every ellipse updated | at most 1,200 cycles | 961 | bench workload |
| clk_core 8.6806 ns, timing closed in every mode | WNS >= 0 on the final layout | r16: every setup, hold, recovery, removal and port item passes in func, shift and bist at the slow, typical and fast corners. r15: setup -0.037 ns on 2 endpoints. r14 (whole run): setup -0.090 ns (14 endpoints, TNS -0.47 ns), hold -0.085 / -0.011 / -0.0002 ns at slow / typ / fast | r16 and r15, signoff slack with --only; r14, whole signoff run (r12: setup -0.828 ns, hold -0.339 ns) |
| global route overflow | 0 | 0 | r14 |
| detailed route violations | 0 | 0 in the router after each ECO round; the sign-off routing check passes (6 of 6 items) | r16, signoff routing |
| cells | about 31,000 (ceiling 62,000) | 58,955 synthesized, 79,170 after layout | r16 |
| utilization | 52% | 49.18% on the routed layout | r16, scripts/utilization.tcl |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | 4.349 ns and 1.846 ns, extracted (both missed; r12 4.772 and 1.808 ns; r10 with the heavier tree 3.671 and 1.618 ns) | r16, scripts/clock_tree.tcl |
| flops behind clock gates | at least 90% | 91.4% | r16, scripts/gated_flops.tcl |
| scan shift, 8 chains | 0011, all-ones, all-zeros | passes on the final netlist | r16, scripts/scan_shift.py |
| no control output unknown after reset | four-state simulation | passes on the RTL (r12) and the final netlist (r16) | r16, scripts/reset_four_state.py |
| mutants | 85% of all, 70% of control | passes (2 of 2 items) | r14 whole run, signoff mutants |
| coverage | 90% of lines and branches | passes (3 of 3 items) | r14 whole run, signoff coverage |
| idle and partial power | 15% and 40% of full load | 9.9% (pass) and 49.1% (missed) on the final netlist with extracted parasitics; full load 71.4 mW; not run on r14 to r16 | r12, scripts/power_ratios.py |
| idle SRAM enables | energy never, buffer only on writes | met on the final netlist | r12, scripts/power_ratios.py |
| static IR drop | 2% at 1.25x full load | 0.76% on VDD (8.3 mV) and 0.57% on VSS (6.1 mV), passes | r16, signoff ir |
| DRC, LVS | clean | LVS passes on r14 (whole run) and r16 (27 of 27 items each). DRC on r14, the 8 of 10 sign-off decks that had ended: no SRAM spacing, NW.b1 or density item (r10b had 3,498 at the abutting SRAMs and 27 density items), 653 recommended pad exit lengths (Pad.fR) and 333,568 off-grid Metal5 fill edges; the fill that caused them is undone in the present flow, whose fill stage on r16 puts every fill square on the grid (a KLayout count); the flat deck of maximal rules had not ended | r14, signoff drc deck reports; r16, signoff lvs |

Run r14 was built with the flow of commit `7bb7356`; run r15 is r14's
routed layout through the two-round ECO of `06ac972`, and run r16 is r15's
first ECO round through the second round of `b725107`, which the present
flow builds (see runs/r14_sram_gaps_and_incremental_eco.rst). The whole
sign-off run on r14 and the `--only` runs on r15 and r16 used the sign-off
configuration of this commit. Figures of r12 and earlier are in
runs/r12_clock_power_and_eco.rst and runs/r10_first_full_pass.rst.

### Outline proposed for the freeze

From the routed cell area of run r10 (1.446 mm^2 of standard cells and
1.0402 mm^2 of SRAMs), a core of 4,556 sites by 579 rows (2,186.88 x
2,188.62 um) gives 51.94%, and with 362.88 um margins for the core ring, pads,
bond pads and seal ring the die is 2,912.64 x 2,914.38 um:
**die_area_um2 = 8,488,540**. The derivation is in the specification
(Floorplan, Outline for the freeze). Run r10 itself used the slightly larger
trial core of 2,199.84 x 2,199.96 um.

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

It runs `signoff run signoff/kladno_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with
its checks for unconstrained endpoints, unmatched constraints, illegal macros
and unconnected supplies, the floorplan and scan-settings check, and
`signoff run --early` on the placed database. `make place` builds the placed
database and its picture, and `make cts`, `make grt`, `make route`,
`make eco`, `make final` and `make gds` continue from it, each stage
restarting from its own saved database when its scripts change. The ECO
stage repairs slew, capacitance, setup and hold on the extracted routed
layout by sizing, pin swaps, cloning and hold buffers, without rebuffering,
which stops or crashes in this OpenROAD's resizer on a routed database; it
legalises only the new and resized cells and routes again only the nets
that changed and those on SRAM and pad pins. `make checks` runs the project's own checks on the
final database, and `make signoff` rebuilds everything, runs the whole
`signoff` command and then the checks. Results go to `build/flow`, or to
another folder given as `make BUILD=build/NAME`, and `signoff run ... -D
build=build/NAME` judges that folder. `build/` is best made a link to a
cache folder.

RTL freeze is declared at commit `3de661c`. Later RTL changes need a reason
from a report, a review or a failing test, and the outline above is proposed
with it.
