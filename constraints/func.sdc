source [file join [file dirname [info script]] full_rate.sdc]

# func mode
# The test pins are strapped low in the application, and scan_in is parked
# because it reaches nothing outside shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
