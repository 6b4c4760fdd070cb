# clocks, each on its own pad at the tester rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name clk_spi -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] common.sdc]

# shift mode
# The tester holds the chip in test mode with scan enabled and the reset pin
# released, so no chain is reset while it shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# The functional inputs are parked low during shift. spi_cs_n low keeps the
# spi_miso pad enabled, so its output path stays timed rather than floating.
set_case_analysis 0 [get_ports {sample_i[*] sample_q[*] spi_mosi spi_cs_n}]

# scan ports: chains 0 to 5 shift on clk_core, chain 6 on clk_sample, chain 7 on clk_spi
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_sample clk_spi}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set_input_delay -clock $clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock $clock -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock $clock -min 0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock $clock -max 10.0 [get_ports "scan_out\[$chain\]"]
}

# interrupt and SPI output
# irq and spi_miso carry no test data in shift, so both are only bounded like
# the application's asynchronous outputs.
set_max_delay 20.0 -to [get_ports {irq spi_miso}]
