# clk_core
create_clock -name clk_core -period 8.6806 [get_ports clk_core]
set_clock_uncertainty -setup 0.2604 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_sample
create_clock -name clk_sample -period 52.0833 [get_ports clk_sample]
set_clock_uncertainty -setup 1.5625 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# clk_spi
create_clock -name clk_spi -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 3.0 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

source [file join [file dirname [info script]] common.sdc]

# sample port
set sample_ports [get_ports {sample_i[*] sample_q[*]}]
set_input_delay -clock clk_sample -min 2.0 $sample_ports
set_input_delay -clock clk_sample -max 24.0 $sample_ports

# SPI in mode 0
# The processor samples spi_miso on the rising edge of SCK, and the chip
# launches it from registers on the falling edge. spi_mosi and spi_cs_n
# change 0 to 40 ns after an SCK fall, so their delays count from the fall,
# and spi_mosi taken on the next rise has 10 ns at the pin, 7 ns after the
# setup uncertainty.
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -max 36.0 [get_ports spi_miso]

# The status bit on spi_miso follows the clk_core ready level without a
# register, and spi_cs_n also feeds the ready synchronizer in clk_core. Both
# bounds count from the SPI budget at the pin (36 ns out, 40 ns in) and add
# one clk_core period for the asynchronous part.
set_max_delay [expr {36.0 + 8.6806}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports spi_miso]
set_max_delay [expr {40.0 + 8.6806}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# Status bit 7 follows spi_cs_n falling, which comes at least 100 ns before
# the first SCK rise. Timed from an SCK fall, that path would miss by 36 ns
# whatever its delay. Its bound adds the 100 ns to the 40 ns input delay,
# which leaves 61 ns from pin to pin after the 36 ns output delay and the
# setup uncertainty.
set_max_delay [expr {40.0 + 100.0}] -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# reset
# rst_n is asynchronous to every clock and is released through the reset
# synchronizers, so its pad path is bounded to one clk_core period and its
# removal check is left to the synchronizers.
set_max_delay 8.6806 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# interrupt and event strobes
# irq and the strobes on scan_out are read asynchronously by the board, and
# each strobe toggles once per event, so only their latency is bounded.
set_max_delay 20.0 -to [get_ports irq]
set_max_delay 20.0 -to [get_ports {scan_out[*]}]
