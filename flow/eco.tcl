source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $cell_dont_use

# timing ECO on the routed layout
# The routed nets are extracted with the kit's rules, and setup and hold are
# repaired on those parasitics at both corners. Fill cells make way for the
# new cells and come back afterwards; the router then redoes only what
# changed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco_input.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_input.spef
}
puts "before the ECO:"
report_tns
proc worst_slack_of {kind} {
    sta::redirect_string_begin
    set failed [catch {report_worst_slack $kind} message]
    set report [sta::redirect_string_end]
    if {$failed} { error "report_worst_slack $kind: $message" }
    puts -nonewline $report
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $report -> slack]} {
        error "no worst slack in: $report"
    }
    return $slack
}
set setup_slack [worst_slack_of -max]
set hold_slack [worst_slack_of -min]

if {$setup_slack < 0 || $hold_slack < 0} {
    # cells as routed, to find the nets whose pins the ECO moves or changes
    set routed_cells {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        dict set routed_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    set fillers 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    puts "fill cells removed: $fillers"

    set start [clock seconds]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    puts "ECO repair: [expr {[clock seconds] - $start}] s"

    # The router cannot reuse a wire whose pin has moved (DRT-1010), so every
    # net on a new, moved or resized cell is routed again from scratch.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set unrouted 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "nets routed again after the ECO: $unrouted"

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    set start [clock seconds]
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    puts "ECO detailed route: [expr {[clock seconds] - $start}] s"

    check_antennas -report_file $build_dir/eco_antenna.rpt
    puts "antenna violations after the ECO: [ant::antenna_violation_count]"
} else {
    puts "no setup or hold violation: the routed layout passes unchanged"
}
write_db $build_dir/eco.odb
