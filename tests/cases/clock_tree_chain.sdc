create_clock -name clk_core -period 8.6806 [get_ports clk_core]
set_input_transition 1.0 [all_inputs]
