# Kladno-ACQ chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times full-load power, at the full-load workload

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true                 # filled chip

# functional and BIST clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.6806             # 115.2 MHz
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = ["clk_sample"]
modes = ["func", "bist"]
period_ns = 52.0834            # 19.2 MHz
uncertainty_ns = [0.05, 1.5625]

[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "bist"]
period_ns = 100.0              # 10 MHz
uncertainty_ns = [0.05, 3.0]

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample port, at the pins
[[timing.port]]
name = ["sample_i", "sample_q"]
modes = ["func", "bist"]
input_ns = [2.0, 24.0]
against = "pin"

# SPI, at the pins
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 36.0]
against = "pin"

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_pass_cycles"
max = 1200

[[goal]]
figure = "bench_energy_cycles"
max = 48

[[goal]]
figure = "bench_update_cycles"
max = 1200

# outline fixed at RTL freeze: core 2,186.88 x 2,188.62 um at 52% utilization,
# die 2,912.64 x 2,914.38 um with the pad ring, seal ring and margins
[[goal]]
figure = "die_area_um2"
min = 8488000
max = 8489000
