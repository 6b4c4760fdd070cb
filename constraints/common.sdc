if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board side of the pads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
# The spi_miso pad's delay tables end at 10 pF on its pin, which holds 0.25 pF
# of its own, so the board may add at most 9.75 pF there.
set_load 9.7 [get_ports spi_miso]
set_max_fanout 8 [current_design]

# clock domain crossings
set crossing_bound 8.6806

# Sample words cross from clk_sample through a toggle and a two-flop
# synchronizer, so only the wire delay into the first stage is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# SPI requests cross into clk_core by toggles and synchronizers, and the held
# address and data are stable for many core cycles before they are read.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Read data and its acknowledge toggle cross into clk_spi, and the data is
# sampled only after the acknowledge has passed its synchronizer. The core
# reset and the ready level reach SPI registers through their asynchronous
# resets.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
