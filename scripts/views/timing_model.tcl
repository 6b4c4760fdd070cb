source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(CORNER)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }

read_verilog $::env(NETLIST)
link_design $top
read_spef $::env(SPEF)
read_sdc $::env(SDC)

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top}_$cell_corner($corner) -cell_name $top $::env(LIB)
