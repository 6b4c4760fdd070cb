source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $cell_dont_use

# global route
# Metal2 carries the cell pins and the SRAM pin escapes, so it keeps most
# of its tracks in reserve. Metal5 is free of straps outside the SRAMs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set start [clock seconds]
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/grt_congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"
write_db $build_dir/grt_first.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt
puts "repair after global route: [expr {[clock seconds] - $start}] s"

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_placement

estimate_parasitics -global_routing
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build_dir/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/grt.odb
