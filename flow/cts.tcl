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

# branch cells
source [file join [file dirname [info script]] clock_branches.tcl]

# clock tree
# The kit's Liberty limits every output to a fanout of 8, clock buffers too,
# and sign-off holds the tree to it whatever the SDC sets, so leaf clusters
# are 8 sinks within 60 um, which the slew and capacitance limits would
# allow at about 20. Levels of sg13g2_buf_8, leaves of sg13g2_buf_4 and no
# dummy loads keep the tree's power down (it drew 49 of 95 mW at full load
# with sg13g2_buf_16 levels in run r10).
#
# Macro clock pins are clustered two at a time within 20 um. The builder's
# default of four pins within 1,569 um (CTS-0029) gave one sg13g2_buf_4 leaf
# the clock pins of buf_ram2, buf_ram3, buf_ram4 and table_ram, and the grt
# stage's hold repair then ran for hours (runs r31 to x33). An SRAM's A_CLK
# and A_BIST_CLK lie 1.5 um apart, so no cluster now spans two SRAMs. An
# SRAM whose two pins form a cluster of their own gets no leaf buffer,
# though, and hangs on a macro tree net; such pins get a buffer of their own
# below.
set clock_fanout_limit 8
set start [clock seconds]
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size $clock_fanout_limit -sink_clustering_max_diameter 60 \
    -macro_clustering_size 2 -macro_clustering_max_diameter 20 \
    -distance_between_buffers 200 -repair_clock_nets
puts "clock tree: [expr {[clock seconds] - $start}] s"

# The tree builder sizes its wires to the estimate, which let one leaf net of
# the replay clock run 1 mm from its buffer, and its far flops saw 816 ps of
# slew at the typical corner after extraction (run r10). Longer clock wires
# get buffers.
repair_clock_nets -max_wire_length 500
set_propagated_clock [all_clocks]

# SRAM clock pins on macro tree nets
# An SRAM whose two clock pins form a macro cluster of their own hangs
# straight on a net of its macro tree, beside sinks far away. In run r40's
# first global route buf_ram4's and table_ram's pins shared one such net
# with 0.92 ns of slew, and the grt stage's hold repair spent about 80 min
# padding the SRAM data paths that this late, slow clock left short. Each
# SRAM whose clock pins share a net with any sink over 100 um away therefore
# gets an sg13g2_buf_8 of its own just outside its halo here, before the
# tree is balanced, as the ECO rounds do for the pins they find slow.
proc buffer_sram_clock_pins {block} {
    set far [expr {round(100.0 * [$block getDbUnitsPerMicron])}]
    set groups {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set key [list [$inst getName] [$net getName]]
            if {[dict exists $groups $key]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set own_pins {}
            set xs {}
            set far_sinks 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[$load getInst] eq $inst} {
                    if {[[$load getMTerm] getName] in {A_CLK A_BIST_CLK}} {
                        lappend own_pins "[$inst getName]/[[$load getMTerm] getName]"
                        lassign [$load getAvgXY] found x y
                        lappend xs $x
                    }
                    continue
                }
                lassign [$load getAvgXY] found x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > $far} { incr far_sinks }
            }
            if {!$far_sinks} continue
            set macro_box [$inst getBBox]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            if {[$inst getOrient] eq "MX"} {
                set y [expr {[$macro_box yMax] + round(($::macro_halo + 5.0) * [$block getDbUnitsPerMicron])}]
            } else {
                set y [expr {[$macro_box yMin] - round(($::macro_halo + 8.0) * [$block getDbUnitsPerMicron])}]
            }
            puts [format "SRAM clock pins %s: on %s with %d sinks beyond 100 um" [$inst getName] [$net getName] $far_sinks]
            dict set groups $key [list $own_pins $x $y]
        }
    }
    dict for {key entry} $groups {
        lassign $key sram_name net_name
        lassign $entry pin_names x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins [get_pins $pin_names] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock_buffer -net_name sram_clock_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    }
    return [dict size $groups]
}
puts "SRAM clock pins buffered: [buffer_sram_clock_pins $block]"

# clock buffers off the macros and channels
# The tree builder puts a buffer at the middle of its sinks, and the
# legaliser moves one that lands on an SRAM to the nearest row, often in a
# channel. A clk_sample buffer of run r20 so stood in channel A and drove
# flops beyond buf_ram0 over 1 mm of wire, with 258 ps of slew at a clock
# pin against 150 ps. A clock buffer on a macro or in a channel whose loads
# lie outside both moves to the middle of its loads.
proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc move_clock_buffers {block} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![inside_any $x $y $boxes]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found load_x load_y
            lappend xs $load_x
            lappend ys $load_y
        }
        if {![llength $xs]} continue
        set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {[inside_any $load_x $load_y $boxes]} continue
        $inst setLocation [expr {$load_x - [[$inst getMaster] getWidth] / 2}] \
            [expr {$load_y - [[$inst getMaster] getHeight] / 2}]
        incr moved
    }
    return $moved
}
puts "clock buffers moved off macros and channels: [move_clock_buffers [ord::get_db_block]]"
estimate_parasitics -placement
detailed_placement
write_db $build_dir/cts_tree.odb

# constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
puts "clock buffers moved off macros and channels: [move_clock_buffers [ord::get_db_block]]"
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_clock_latency -clock clk_core > $build_dir/cts_latency.rpt

# repair at both corners
set start [clock seconds]
# test_mode is held at 0 by case analysis, which hides its own net from
# repair: free it while slew, capacitance and fanout are repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# The setup repair strings dozens of rebuffer cells in series on some side
# paths (37 on one clock update path in run r10, 4.4 ns of delay that no
# later step removed). Chains of four or more are taken out, and the repair
# runs again by sizing and cloning only.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set chains [rebuffer_chains $block]
puts "rebuffer cells in chains removed: [llength $chains]"
if {[llength $chains]} {
    remove_buffers {*}$chains
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin 0.10
puts "repair after the tree: [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/cts.odb

estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
