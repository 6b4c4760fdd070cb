# Bad input for make spi-timing: the func constraints of the hand-off views
# with the spi_cs_n to spi_miso bound cut from 140 ns to 5 ns, which no
# layout meets through two pads. scripts/views/spi_timing.tcl must report
# "FAIL cs_n to spi_miso" and exit 1 (on run r44's final netlist with the
# flow's extraction: slack -81.96 ns, exit 1). Run from the repository, after
# make views:
#   BASE_SDC=build/flow/views/kladno_chip_func.sdc CORNER=slow \
#   NETLIST=build/flow/views/kladno_chip.v SPEF=build/flow/views/kladno_chip_slow.spef \
#   SDC=tests/cases/spi_timing_tight_bound.sdc REPORT=build/spi_tight.txt \
#   sta -no_init -no_splash -exit scripts/views/spi_timing.tcl
source $::env(BASE_SDC)
set_max_delay 5.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
