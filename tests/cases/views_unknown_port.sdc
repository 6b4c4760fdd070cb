create_clock -name clk_core -period 8.6806 [get_ports clk_core]
set_input_delay -clock clk_core -max 2.0 [get_ports sample_x]
