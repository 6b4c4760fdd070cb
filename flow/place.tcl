source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $build_dir/pdn.odb
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $cell_dont_use

# global placement
# Timing-driven weighting runs a virtual repair each time overflow crosses a
# step, which takes the place of buffering the pre-placement netlist.
# Routability mode is left on with the kit's default inflation.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.60 \
    -pad_left 1 -pad_right 1
puts "global placement: [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
write_db $build_dir/global_place.odb

# electrical repair
# Slew, capacitance and the fanout limit of 8 are fixed on the placed wires
# before legalisation, so the buffers land next to their loads.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "repair_design: [expr {[clock seconds] - $start}] s"

# detailed placement
set start [clock seconds]
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detailed placement: [expr {[clock seconds] - $start}] s"

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/place_$net.rpt
}

# timing at the slow corner, func mode
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/place_setup.rpt
check_setup -verbose > $build_dir/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $build_dir/place_unconstrained.rpt
puts [read [set handle [open $build_dir/place_check_setup.rpt]]]
close $handle

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
