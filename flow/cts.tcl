source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/flow.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $cell_dont_use

# clock gates at the root
# The root sits at the west mouth of channel B, between buf2 and buf3, where
# the trunk from the clk_core pad ends. Every unit and lane gate is moved
# there, so that the gated trees start at the root and an idle unit stops its
# whole branch. Detailed placement then legalizes them.
set lower [$block findInst u_core.u_buffer.u_buf_ram2.u_macro]
set upper [$block findInst u_core.u_buffer.u_buf_ram3.u_macro]
if {$lower eq "NULL" || $upper eq "NULL"} {
    error "buffer SRAMs for channel B not found"
}
set root_x [expr {[[$lower getBBox] xMin] - round(30.0 * $dbu)}]
set root_y [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
puts [format "clock root at (%.1f, %.1f)" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set step [expr {round(12.0 * $dbu)}]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    $gate setLocation [expr {$root_x - $column * $step}] [expr {$root_y + ($row - 3) * $step}]
    incr index
}
puts "clock gates moved to the root: [llength $gates]"
detailed_placement
check_placement

# clock tree
# The kit's fanout limit of 8 binds the leaf clusters. Gated branches are
# balanced against the free ones through the gates' own insertion delay.
set start [clock seconds]
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -balance_levels -repair_clock_nets
puts "clock tree: [expr {[clock seconds] - $start}] s"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
write_db $build_dir/cts_tree.odb

# constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk_core > $build_dir/cts_latency.rpt

# repair at both corners
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10
puts "repair after the tree: [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
    puts "corner $corner"
    report_wns -corner $corner
    report_tns -corner $corner
    report_worst_slack -min -corner $corner
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/cts.odb
