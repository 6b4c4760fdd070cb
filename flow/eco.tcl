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
# new cells and come back afterwards, and the layout is routed again.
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
# rebuffer cells in runs of four or more
proc rebuffer_chains {block} {
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL"} continue
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        # count the run of rebuffer cells ahead of this one
        set length 1
        while {$driver ne "" && [string match rebuffer* [$driver getName]] && $length < 1000} {
            incr length
            set upstream [[$driver findITerm A] getNet]
            set next ""
            foreach iterm [$upstream getITerms] {
                if {[$iterm isOutputSignal]} { set next [$iterm getInst] }
            }
            set driver $next
        }
        dict set chained [$inst getName] $length
    }
    # a cell belongs to a long chain if the run that ends at or after it is long
    set names {}
    dict for {name length} $chained {
        if {$length >= 4} { lappend names $name }
    }
    # the first three of each long chain are counted from their own end, so
    # take them too
    set extra {}
    foreach name $names {
        set inst [$block findInst $name]
        set driver [[$inst findITerm A] getNet]
        for {set k 0} {$k < 3} {incr k} {
            set up ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} { set up [$iterm getInst] }
            }
            if {$up eq "" || ![string match rebuffer* [$up getName]]} break
            lappend extra [$up getName]
            set driver [[$up findITerm A] getNet]
        }
    }
    return [lsort -unique [concat $names $extra]]
}

set setup_slack [worst_slack_of -max]
set hold_slack [worst_slack_of -min]

# The repair runs only with ECO_REPAIR=1. On the routed database of runs r09
# and r10 this OpenROAD's resizer stopped (RSZ-0074) or crashed in its
# buffering (makeBufferedNetGroute), with extracted and with placement
# parasitics alike, so by default the routed layout is handed on unchanged
# and the violations stay listed.
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 0}]

set repaired 0
if {!$eco_repair} {
    puts "ECO repair not run (ECO_REPAIR=1 runs it): the routed layout passes unchanged"
} elseif {$setup_slack < 0 || $hold_slack < 0} {
    set fillers 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    puts "fill cells removed: $fillers"

    # The repair runs on placement parasitics, which read within 0.03 ns of
    # extraction here (run r10: -1.22 against -1.25 ns). With extracted
    # parasitics and a live incremental global route the resizer stopped on
    # nets that had no global route (RSZ-0074, runs r09 and r10).
    set start [clock seconds]
    estimate_parasitics -placement

    # repair_timing can string dozens of rebuffer cells in series on one
    # path (397 of 450 rebuffer cells in run r10), and removing chains of
    # four or more moved the worst slack from -1.26 to -0.84 ns
    set chains [rebuffer_chains $block]
    puts "rebuffer cells in chains removed: [llength $chains]"
    if {[llength $chains]} { remove_buffers {*}$chains }
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
    set chains [rebuffer_chains $block]
    puts "rebuffer cells in chains removed after the repair: [llength $chains]"
    if {[llength $chains]} {
        remove_buffers {*}$chains
        repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10 -skip_buffering
    }
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    check_placement -verbose
    puts "ECO repair: [expr {[clock seconds] - $start}] s"

    # Routed again from a new global route: an incremental detailed route over
    # the old wires stopped on the router's own off-grid SRAM and pad pin
    # accesses (DRT-1010), and with those nets unrouted it left 700,000
    # violations after two iterations (run r09).
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -congestion_iterations 50

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    set start [clock seconds]
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    puts "ECO detailed route: [expr {[clock seconds] - $start}] s"

    check_antennas -report_file $build_dir/eco_antenna.rpt
    set violations [ant::antenna_violation_count]
    puts "antenna violations after the ECO: $violations"
    if {$violations > 0} {
        foreach inst [$block getInsts] {
            if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        repair_antennas -iterations 5 -ratio_margin 10
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement
        detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
        check_antennas -report_file $build_dir/eco_antenna.rpt
    }
    write_db $build_dir/eco.odb
    set repaired 1
} else {
    puts "no setup or hold violation: the routed layout passes unchanged"
}

# An unchanged layout is copied, not written again: extract_parasitics drops
# the router's patches, and the copy written after it broke the minimum area
# rule in 19,000 places (run r10).
if {!$repaired} {
    file copy -force $build_dir/routed.odb $build_dir/eco.odb
}
