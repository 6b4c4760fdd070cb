source [file join [file dirname [info script]] full_rate.sdc]

# bist mode
# The memory test runs with the test pins low, scan_in parked, and the BIST
# port of every SRAM selected by its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
