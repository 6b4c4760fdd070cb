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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $cell_dont_use

# antenna diodes at the SRAM edges
# The SRAM abstracts carry no antenna values, so the router cannot see a
# long wire that reaches an SRAM input, or a gate driven by an SRAM output,
# on a higher metal first. One sg13g2_antennanp goes beside every SRAM input
# pin whose net is not driven by a tie cell, and beside every cell input that
# an SRAM output drives.
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "antenna_sram_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_count
}
proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    set mid_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            if {[driven_by_tie $net]} continue
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            # pins lie on the bottom edge in R0 and the top edge in MX
            if {[$pin_box yMin] < $mid_y} {
                set y [expr {[$macro_box yMin] - round(($macro_halo + 4.0) * $dbu)}]
            } else {
                set y [expr {[$macro_box yMax] + round(($macro_halo + 1.0) * $dbu)}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna diodes at the SRAMs: $diode_count"
detailed_placement
check_placement -verbose
global_connect

# clock nets without the tree's non-default rules
# With the rules, run r47's first route needed 100 extra iterations and took
# one clock net's rule off (GRT-0273) after 39 minutes, and the setup repair
# then stopped on GRT-0228 (an edge's usage wrapped to 65535). Without them
# the first route took 9 to 17 minutes in runs r47 to r49. The usage can
# still wrap in the repair route (run r49: edges at 65,5xx tracks, cleared by
# the antenna repair's reroute), so the rules are not the whole cause.
set rules_removed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules_removed
    }
}
puts "clock nets without their non-default rule: $rules_removed"

# global route
# Metal2 carries the cell pins and the SRAM pin escapes, so it keeps most
# of its tracks in reserve. Metal5 is free of straps outside the SRAMs. With
# the SRAM pin registers in the channels, every register's output leaves its
# channel along Metal3 and Metal5 through a mouth. After five iterations the
# mouths overflowed 829 times at 0.50 and 0.15 on those layers, 361 times at
# 0.40 and 0.10, and 123 times with the mouths' keep-outs widened from 40 to
# 80 um as well (run r19 trials; run r18, with the registers outside the
# channels, 196).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# overflow count
# Each route is judged by its own log: GRT-0115 and the total overflow of
# the router's final congestion table. The router's congestion report names
# the gcells, but an incremental route writes it only to the file named at
# the first global route, and not every time (a probe with one track over
# after the repairs left no file). The report is read only where the log
# has no table (antenna repair). A report left over from an earlier route
# is removed first.
set congestion_report $build_dir/grt_congestion.rpt
proc routed_overflow {step script} {
    global congestion_report
    file delete -force $congestion_report
    utl::teeStringBegin
    set failed [catch {uplevel #0 $script} message options]
    set log [utl::teeStringEnd]
    if {$failed} { return -options $options $message }

    if {![string match *GRT-0115* $log]} {
        puts "global route overflow after the $step: 0"
        return 0
    }
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log]
    set overflow [expr {[llength $totals] ? [lindex $totals end] : ""}]
    if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
        file copy -force $congestion_report [file rootname $congestion_report]_[string map {" " _} $step].rpt
        if {$overflow eq ""} {
            set handle [open $congestion_report]
            set overflow 0
            foreach {match tracks} [regexp -all -inline {overflow:(-?[0-9]+)} [read $handle]] {
                incr overflow $tracks
            }
            close $handle
        }
    }
    if {$overflow eq ""} {
        error "the $step logged GRT-0115, but neither a final congestion table nor $congestion_report gives its overflow"
    }
    puts "global route overflow after the $step: $overflow tracks over"
    return $overflow
}

set start [clock seconds]
routed_overflow "first route" {
    global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion_report
}
puts "global route: [expr {[clock seconds] - $start}] s"
write_db $build_dir/grt_first.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/grt_first_setup.rpt

# repair on the routed estimate
# Setup is repaired here for the worst 5% of failing endpoints only, at no
# margin. Run r35's first global route
# read -2.18 ns (a clock gate enable from SPI's req_addr over nets of
# 0.3 to 0.5 pF, then the walk's coefficient logic), and the repair took
# 285 s to reach -0.614 ns. Global-route parasitics read setup about 0.6 ns
# worse than extraction, and a full repair here once strung 50 rebuffer
# cells on one lane path, so the rest is left to the ECO rounds.
set start [clock seconds]
# The hold repair reroutes its nets incrementally and, without
# -allow_congestion, stops on GRT-0232 where its buffers crowd a channel
# mouth (a probe of this flow on the previous RTL, beside table_ram).
global_route -start_incremental -allow_congestion
# test_mode is held at 0 by case analysis, which hides its own net from
# repair: free it while slew, capacitance and fanout are repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
# The cap sits above the 52% target, since this RTL is already over it
# after the tree (52.07% in run r43), where a cap of 52 stopped the stage
# with RSZ-0025.
repair_timing -setup -setup_margin 0 -repair_tns 5 -max_utilization 55
repair_timing -hold -hold_margin 0.10
detailed_placement
# The repairs can leave a few gcells over capacity, which detailed routing
# absorbs, so the count below reports them rather than the route stopping.
routed_overflow "repair route" {
    global_route -end_incremental -allow_congestion -verbose
}
puts "repair after global route: [expr {[clock seconds] - $start}] s"

# antennas
# The sign-off check found a net at a ratio of 236 (limit 200) that this
# check passed after a repair at a margin of 10% (run r10), so the repair on
# the global routes keeps 30% in hand.
#
# Without -allow_congestion the repair clears the router's leave to pass
# through congestion. In run r35 its own route then left three gcells one
# track over, the router held its routes as unusable, and
# estimate_parasitics stopped on EST-0005.
routed_overflow "antenna repair" {
    repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
}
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
