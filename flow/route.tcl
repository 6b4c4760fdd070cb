source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# fill cells
# Fill goes in before detailed routing, so the router sees its pins and
# rails. Decap cells are left out.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
set start [clock seconds]
detailed_route \
    -output_drc $build_dir/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
write_db $build_dir/routed_first.odb

# antennas left by the router
check_antennas -report_file $build_dir/route_antenna.rpt
set violations [ant::antenna_violation_count]
puts "antenna violations after routing: $violations"
if {$violations > 0} {
    # the diodes need the sites that fill cells hold
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    repair_antennas -iterations 5 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route \
        -output_drc $build_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/route_antenna.rpt
}

write_db $build_dir/routed.odb
