# flow constraints
# Placement, the clock tree and repair use the functional clocks with the scan
# enable left free, so the scan paths between flops get hold repair at full
# rate as well. scan_en and scan_in carry no delay here because both are
# static in func and bist, and the shift mode times them at 25 MHz.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] full_rate.sdc]
