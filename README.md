# Kladno-ACQ

Kladno-ACQ is a GNSS reacquisition correlator in IHP SG13G2. It keeps the last
2 ms of 2-bit I/Q samples from the RF front end in five SRAMs and replays the
newest millisecond, 16 samples per core cycle, to 12 correlator lanes at
115.2 MHz. An ellipse scheduler hands the lanes delay-Doppler cells in order of
increasing Mahalanobis distance inside each channel's 3-sigma ellipse, the
energy unit accumulates and confirms peaks, and a clock update recentres every
other channel's ellipse after each confirmed peak. A navigation processor runs
it over SPI. The chip is one flat core with nine SRAMs inside a 50-pad ring.

![routed layout of run r18](runs/r18_final.png)

The design is **not signed off**. Run r17 took the whole chip from the RTL
to a GDS with the pad ring, the kit's seal ring and metal and active fill,
and the whole `signoff` command on it ended with SIGNOFF OPEN (recorded in
`runs/signoff.csv`): every check passed but drc, electrical and clocks, whose
misses were on the pending list. Run r18, which the present flow builds, is
r17's layout through a second ECO round that buffers the register clock
pins that the tree left on its trunk nets, with Metal5 fill over the SRAMs
again. Judged with `signoff run --only` on its layout checks, r18 has no DRC
item and no clock pin over the slew limit, and passes every slack item.
Whole runs leave out the kit's extra DRC rules, which take about four hours
on one core on this die (a release leaves them out as well), and those were
not run on r17 or r18. The clk_spi port skew in shift mode, several
electrical checks, the clock tree targets and the partial-load power ratio
still miss, and every open item is listed in `signoff/pending`. Timing is
flat, because the chip is one level with no hardened partitions.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| pass length | 1,200 cycles, no gap | 1,200 | bench workload (signoff bench) |
| last replay word to energies written and tested | at most 48 cycles | 37 | bench workload |
| confirmed peak to every ellipse updated | at most 1,200 cycles | 961 | bench workload |
| clk_core 8.6806 ns, timing closed in every mode | WNS >= 0 on the final layout | every setup, hold, recovery, removal and port item passes in func, shift and bist at the slow, typical and fast corners: setup +0.028 ns at slow, hold +0.169 / +0.112 / +0.074 ns at slow / typ / fast; r18 passes as well (setup +0.017 ns, hold +0.056 ns worst) | r17, whole signoff run; r18, signoff slack with --only |
| global route overflow | 0 | 0 | r17 |
| detailed route violations | 0 | 0 in the router after each ECO round; the sign-off routing check passes (6 of 6 items) | r17, whole signoff run |
| cells | about 31,000 (ceiling 62,000) | 58,926 synthesized (sign-off's count), 79,170 after layout | r17 |
| utilization | 52% | 49.19% on the routed layout (r17: 49.18%) | r18, scripts/utilization.tcl |
| clk_core insertion, skew | 3.5 ns, 0.6 ns | r18: 4.192 ns and 1.789 ns, extracted (both missed; r17 4.349 and 1.846 ns; r10 with the heavier tree 3.671 and 1.618 ns) | r18 and r17, scripts/clock_tree.tcl |
| clock pin slew | 150 ps at the typical corner | r17: 333 ps on 17 of 10,633 register clock pins (missed); r18: 98 ps worst, passes in every mode, after the second ECO round buffered those pins | r17, whole signoff run; r18, signoff clocks with --only |
| flops behind clock gates | at least 90% | 91.4% | r18 and r17, scripts/gated_flops.tcl |
| scan shift, 8 chains | 0011, all-ones, all-zeros | passes on the final netlist; the bench's scan run also passes in sign-off's gate simulation | r18 and r17, scripts/scan_shift.py; r17, signoff gatesim |
| no control output unknown after reset | four-state simulation | passes on the RTL and the final netlist | r18 and r17, scripts/reset_four_state.py |
| mutants | 85% of all, 70% of control | 90% and 90% (27 of 30, 18 of 20); five survivors still need better tests | r17, whole signoff run |
| coverage | 90% of lines and branches | 98.8% of lines, 97.8% of branches | r17, whole signoff run |
| idle and partial power | 15% and 40% of full load | 10.2% (pass) and 48.5% (missed) on the final netlist with extracted parasitics; full load 70.3 mW (r17: 10.1%, 48.5%, 70.2 mW) | r18 and r17, scripts/power_ratios.py |
| idle SRAM enables | energy never, buffer only on writes | met on the final netlist | r18 and r17, scripts/power_ratios.py |
| static IR drop | 2% at 1.25x full load | 0.76% on VDD (8.26 mV) and 0.57% on VSS (6.11 mV), passes | r17, whole signoff run |
| DRC, LVS | clean | LVS passes on r17 and r18 (27 of 27 items each). DRC on r18, with Metal5 fill over the SRAMs: no item (main deck and density). DRC on r17: 2 Metal5 windows of 800 um under 25% (M5Fil.h), nothing else. The kit's extra rules were not run on either | r17, whole signoff run; r18, signoff drc and lvs with --only |

Run r17 was built with the flow of commit `a8ecf3a`, the same flow as
run r16, from an empty build folder, and the whole sign-off run used the
configuration of commit `5e8011d` with the testbench of `08f624f`. Run r18
is r17's first ECO round through the second round of commit `5a0a9c1`, with
the fill of `3667b43`, which the present flow builds (see
runs/r17_rebuild_and_whole_signoff.rst). Figures of r16 and earlier are in
runs/r14_sram_gaps_and_incremental_eco.rst, runs/r12_clock_power_and_eco.rst
and runs/r10_first_full_pass.rst.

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
that changed and those on SRAM and pad pins. Its second round also gives a
buffer of its own to each register clock pin that the tree left on a trunk
net with too much slew. `make checks` runs the project's own checks on the
final database, and `make signoff` rebuilds everything, runs the whole
`signoff` command and then the checks. Whole runs leave out the kit's extra
DRC rules (`decks.extra_rules = false`), whose deck runs on one core for
about four hours on this die; `signoff run
signoff/kladno_chip_extra_rules.toml --only drc -D build=build/NAME` runs
them on their own. Results go to `build/flow`, or to
another folder given as `make BUILD=build/NAME`, and `signoff run ... -D
build=build/NAME` judges that folder. `build/` is best made a link to a
cache folder.

RTL freeze is declared at commit `3de661c`. Later RTL changes need a reason
from a report, a review or a failing test, and the outline above is proposed
with it.
