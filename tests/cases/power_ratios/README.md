# Failing inputs for the power-ratio check

`scripts/power_ratios.py` must fail when the idle window draws too much
power or touches an SRAM that the specification keeps idle. The two netlists
below are derived from a passing chip netlist by `make_bad_netlist.py`. Each
still passes the idle, partial and workload runs of the testbench, so the
failure comes from the figure under test and not from the simulation.

| fault | change to the netlist | figure that fails |
|---|---|---|
| `lane_gates_open` | SCE of the 12 lane and 4 quadrant clock gates tied high, so their clocks never stop | `idle_ratio` (and `partial_ratio`) |
| `energy_ram_enabled` | A_MEN of `u_energy_ram0` is its own enable OR NOT `u_core.running`, so the SRAM is enabled whenever the search is stopped | `idle_energy_sram_enables` |

## Running

From the repository root, with a placed or final netlist of the chip:

```
python3 tests/cases/power_ratios/make_bad_netlist.py lane_gates_open build/flow/placed.v build/power/cases/lane_gates_open.v
python3 scripts/power_ratios.py --netlist build/power/cases/lane_gates_open.v --work build/power/cases/lane_gates_open

python3 tests/cases/power_ratios/make_bad_netlist.py energy_ram_enabled build/flow/placed.v build/power/cases/energy_ram_enabled.v
python3 scripts/power_ratios.py --netlist build/power/cases/energy_ram_enabled.v --work build/power/cases/energy_ram_enabled
```

Each check exits with status 1 and ends with `POWER RATIOS FAIL`. Each run
takes about 11 minutes on 4 threads, of which 5 minutes build the simulation.

## Results on the placed netlist

The placed netlist had no clock tree and no parasitics, so the power figures
are for comparison only.

| fault | line printed |
|---|---|
| none | `idle_ratio 0.0821 (4.164 mW, limit 0.15) pass` |
| `lane_gates_open` | `idle_ratio 0.6995 (35.468 mW, limit 0.15) FAIL` |
| none | `idle_energy_sram_enables 0 (enabled for 0 ns, limit 0) pass` |
| `energy_ram_enabled` | `idle_energy_sram_enables 130144 (enabled for 1129915 ns, limit 0) FAIL` |

## Breakdown by unit

`scripts/power/breakdown.py` shares out each window's standard-cell power by
unit and clock-tree part. `power_ratios.py` fails when the breakdown cannot be
made. The folder `breakdown` holds a small netlist and two power listings of
the form that `scripts/power/power.tcl` writes. In `unknown_instance.instances`
one cell is renamed, so it names no instance of the netlist.

```
LIBS=$(echo 'source flow/common.tcl; puts [corner_libs slow]' | tclsh)
python3 scripts/power/breakdown.py tests/cases/power_ratios/breakdown/chip.v build/power/cases/good.txt \
    --liberty $LIBS --window idle tests/cases/power_ratios/breakdown/good.instances 0.000541114
python3 scripts/power/breakdown.py tests/cases/power_ratios/breakdown/chip.v build/power/cases/bad.txt \
    --liberty $LIBS --window idle tests/cases/power_ratios/breakdown/unknown_instance.instances 0.000541114
```

| listing | exit | last line |
|---|---|---|
| `good.instances` | 0 | the tables, with 0.541 mW in total |
| `unknown_instance.instances` | 1 | `BREAKDOWN FAIL instance _00002_ of the power listing is not in the netlist` |

A total that differs from the sum of the listing by more than 0.01% also
fails, with `BREAKDOWN FAIL idle: the units sum to ...`.
