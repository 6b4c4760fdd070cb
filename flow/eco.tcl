source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
# Four rounds: the first repairs the routed layout (routed.odb to eco.odb),
# and each later one repairs what the round before it moved in its routing
# (eco.odb to eco2.odb, eco2.odb to eco3.odb, eco3.odb to eco4.odb). A round
# that finds nothing to repair copies its input. ECO_ROUND picks the round;
# each round's files carry its name, and rounds 2 to 4 use the same limits.
# The third round came in after run r23, whose second round had no later
# check: its routing left hold, port skew and SRAM pin misses that only
# sign-off saw. The fourth came in after run r35, whose third round's
# routing left setup at -0.11 ns.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round ni {1 2 3 4}} {
    error "ECO_ROUND must be 1, 2, 3 or 4, not $eco_round"
}
set eco_from [lindex {routed eco eco2 eco3} [expr {$eco_round - 1}]]
set eco_name [lindex {eco eco2 eco3 eco4} [expr {$eco_round - 1}]]
file delete -force $build_dir/${eco_name}_fallback.txt
read_db $build_dir/$eco_from.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $cell_dont_use

# timing ECO on the routed layout
# The routed nets are extracted with the kit's rules, which are nominal, and
# the capacitances are scaled by 1.12 for the slow corner and 0.88 for the
# fast one, as sign-off does. Placement estimates are made first and the
# extraction is read over them, so every untouched net keeps its extracted
# parasitics and each net that the repair changes is estimated from
# placement.
set flow_dir [file dirname [info script]]
exec env ECO_FROM=$eco_from ECO_NAME=$eco_name openroad -no_init -threads 4 -exit [file join $flow_dir eco_extract.tcl] >@ stdout 2>@ stderr
set scale_spef [file join $flow_dir scale_spef.py]
exec python3 $scale_spef $build_dir/${eco_name}_input.spef $build_dir/${eco_name}_slow.spef 1.12
exec python3 $scale_spef $build_dir/${eco_name}_input.spef $build_dir/${eco_name}_fast.spef 0.88
exec python3 $scale_spef $build_dir/${eco_name}_input.spef $build_dir/${eco_name}_margin.spef [expr {1.12 / 0.85}]
exec python3 $scale_spef $build_dir/${eco_name}_input.spef $build_dir/${eco_name}_sram_margin.spef [expr {1.12 / 0.75}]

# Fill cells make way for new cells and come back after the repair. They go
# before the estimate, whose state breaks on cells removed after it
# (EST-0104).
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "fill cells removed: $fillers"
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${eco_name}_$corner.spef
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
proc violator_count {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set report [sta::redirect_string_end]
    return [regexp -all {\(VIOLATED\)} $report]
}
source [file join [file dirname [info script]] rebuffer_chains.tcl]

set setup_slack [worst_slack_of -max]
set hold_slack [worst_slack_of -min]
set violators [violator_count]
puts "slew, capacitance and fanout violators: $violators"

# port registers on earlier taps
# Sign-off holds each register on a port path to within 0.5 ns of clk_core's
# mean clock arrival in func and bist, and to within 1.2 ns in shift. The
# free register branch is the deepest part of the tree: run r24f's final
# layout clocked its leaves up to 1.4 ns after the mean, and spi_ready (the
# one clk_core register on a func port path, through spi_miso's enable)
# 0.60 ns after it, the table collar's group_mismatch[2] (the first flop of
# scan chain 2) 1.34 ns after it. Each round therefore takes every such
# register that is later than the mean by more than a window (0.30 ns on
# func paths, 0.90 ns on scan ports, each read with the constraints' late
# derate on the extracted layout) off its leaf net and onto the deepest net
# above it, through buffers only and so inside its own branch and behind the
# same clock gate, whose loads arrive within the window and that has fewer
# than 8 loads. A register earlier than the mean by more than the window is
# only reported.
proc lib_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    return ""
}
proc net_driver {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return ""
}
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    return $loads
}
set core_clock_pins [all_registers -clock clk_core -clock_pins]
set core_clock_names {}
set arrival_sum 0.0
foreach pin $core_clock_pins {
    dict set core_clock_names [get_full_name $pin] 1
    set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
}
set core_mean [expr {$arrival_sum / [llength $core_clock_pins]}]
puts [format "clk_core mean clock arrival: %.3f ns over %d clock pins" $core_mean [llength $core_clock_pins]]
set port_registers {}
foreach cell [get_fanin -to [get_ports spi_miso] -startpoints_only -flat -only_cells] {
    dict set port_registers [get_full_name $cell] [list $cell 0.30]
}
for {set chain 0} {$chain < 6} {incr chain} {
    set cells [concat [get_fanin -to [get_ports "scan_out\[$chain\]"] -startpoints_only -flat -only_cells] \
        [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only -flat -only_cells]]
    foreach cell $cells {
        if {![dict exists $port_registers [get_full_name $cell]]} {
            dict set port_registers [get_full_name $cell] [list $cell 0.90]
        }
    }
}
set port_taps {}
dict for {cell_name entry} $port_registers {
    lassign $entry cell window
    set clock_pin [lib_pin $cell CLK]
    if {$clock_pin eq "" || ![dict exists $core_clock_names [get_full_name $clock_pin]]} continue
    set late [expr {[get_property $clock_pin arrival_max_rise] - $core_mean}]
    puts [format "port register %s: clock %+.3f ns from the mean (window %.2f)" $cell_name $late $window]
    if {$late < -$window} { puts "  earlier than the window; left as it is" }
    if {$late <= $window} continue
    set net [get_nets -of_objects $clock_pin]
    set tap ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set driver_cell [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $driver_cell ref_name]]} break
        set input [lib_pin $driver_cell A]
        if {$input eq ""} break
        set net [get_nets -of_objects $input]
        set loads [net_loads $net]
        if {[llength $loads] >= 8} continue
        set load_late [expr {[get_property [lindex $loads 0] arrival_max_rise] - $core_mean}]
        if {$load_late <= $window} {
            set tap [list $net $load_late]
            break
        }
    }
    if {$tap eq ""} { puts "  no net above it within the window"; continue }
    lassign $tap net load_late
    puts [format "  to %s, whose loads arrive %+.3f ns from the mean" [get_full_name $net] $load_late]
    lappend port_taps [list [sta::sta_to_db_pin $clock_pin] [sta::sta_to_db_net $net]]
}
puts "port registers to tap earlier: [llength $port_taps]"

# SRAM clock pins
# The last balancing buffer ahead of an SRAM clock pin is an sg13g2_buf_2,
# and on the long wire to the middle of the macro's edge buf_ram0's A_CLK
# had 0.67 ns of slew at the slow corner (run r14, extracted), which delays
# A_DOUT by about 0.15 ns and left its collar 0.09 ns short of setup. Such
# drivers of SRAM clock pins over 0.3 ns become sg13g2_buf_8. The later
# rounds take the limit down to 0.18 ns, near sign-off's 0.15 ns for clock
# pins at the typical corner, and make an sg13g2_buf_8 there an
# sg13g2_buf_16.
set sram_slew_limit [expr {$eco_round >= 2 ? 0.18 : 0.3}]
set sizes [dict create sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8]
if {$eco_round >= 2} { dict set sizes sg13g2_buf_8 sg13g2_buf_16 }
#
# The tree builder hangs an SRAM whose two clock pins form a macro cluster of
# their own straight on a net of its macro tree. In run r35's final layout
# buf_ram0's pins shared such a net with buf_ram1's leaf buffer 320 um
# away, and A_CLK saw 0.691 ns against the macro's 0.595 ns at the slow
# corner, which no driver size mends. An SRAM with a clock pin over the
# limit on a net that clocks other sinks as well (antenna diodes aside)
# therefore gets an sg13g2_buf_8 of its own just outside its halo, which
# takes over its clock pins on that net and the diodes nearest to them.
set sram_clock_drivers {}
set sram_clock_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {A_CLK A_BIST_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max]
        if {$slew <= $sram_slew_limit} continue

        set own_pins {}
        set diodes {}
        set other_sinks 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {$load_inst eq $inst} {
                if {[[$load getMTerm] getName] in {A_CLK A_BIST_CLK}} { lappend own_pins $load }
            } elseif {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes $load
            } else {
                incr other_sinks
            }
        }
        if {$other_sinks} {
            set key [list [$inst getName] [$net getName]]
            if {[dict exists $sram_clock_buffers $key]} continue
            set pin_names {}
            set xs {}
            foreach pin $own_pins {
                lappend pin_names "[$inst getName]/[[$pin getMTerm] getName]"
                lassign [$pin getAvgXY] found x y
                lappend xs $x
            }
            # legalisation can move a diode 20 um or more from its pin
            foreach diode $diodes {
                lassign [[$diode getInst] getLocation] diode_x diode_y
                set nearest ""
                set nearest_distance 0
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
                    lassign [$load getAvgXY] found x y
                    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
                    if {$nearest eq "" || $distance < $nearest_distance} {
                        set nearest [$load getInst]
                        set nearest_distance $distance
                    }
                }
                if {$nearest eq $inst} { lappend pin_names "[[$diode getInst] getName]/[[$diode getMTerm] getName]" }
            }
            set macro_box [$inst getBBox]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            if {[$inst getOrient] eq "MX"} {
                set y [expr {[$macro_box yMax] + round(($macro_halo + 5.0) * [$block getDbUnitsPerMicron])}]
            } else {
                set y [expr {[$macro_box yMin] - round(($macro_halo + 8.0) * [$block getDbUnitsPerMicron])}]
            }
            puts [format "SRAM clock pins %s: slew %.3f ns at %s on %s with %d other sinks, %d loads to a buffer of their own" \
                [$inst getName] $slew $pin_name [$net getName] $other_sinks [llength $pin_names]]
            dict set sram_clock_buffers $key [list $pin_names $x $y]
            continue
        }

        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[dict exists $sizes $master]} {
                puts [format "SRAM clock pin %s/%s: slew %.3f ns, driver %s (%s)" [$inst getName] $pin_name \
                    $slew [$cell getName] $master]
                dict set sram_clock_drivers [$cell getName] [dict get $sizes $master]
            }
        }
    }
}

# register clock pins on trunk nets
# The tree builder hangs a few registers straight on the nets between its
# levels, whose wires run far: on run r17 pin_words[21] had 0.33 ns of slew
# at the typical corner, against sign-off's 0.15 ns for clock pins, and
# 0.42 ns at the slow corner. In the later rounds each register clock pin
# over 0.18 ns at the slow corner gets a buffer beside it, as its siblings on
# leaf nets have. Pins of one net within 40 um of each other share a buffer.
# The clock gates hang on the upper tree's nets, whose wires run further:
# on run r20 one sg13g2_buf_8 drove 0.81 pF to five of them, and the
# CLK pins of lane 3's and the capture word's gates saw 1.93 ns of slew at
# the slow corner. A clock gate's CLK pin over 0.3 ns gets a buffer in both
# rounds.
set clock_pin_groups {}
set clock_pins {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend clock_pins [list [get_pins "[$inst getName]/CLK"] 0.3]
    }
}
if {$eco_round >= 2} {
    foreach pin [all_registers -clock_pins] { lappend clock_pins [list $pin 0.18] }
}
set seen_pins {}
foreach entry $clock_pins {
    lassign $entry pin limit
    if {[dict exists $seen_pins [get_full_name $pin]]} continue
    dict set seen_pins [get_full_name $pin] 1
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set placed 0
    set groups [expr {[dict exists $clock_pin_groups $net] ? [dict get $clock_pin_groups $net] : {}}]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy pins
        if {abs($gx - $x) + abs($gy - $y) <= 40000} {
            lset groups $index [list $gx $gy [concat $pins [list [get_full_name $pin]]]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend groups [list $x $y [list [get_full_name $pin]]] }
    dict set clock_pin_groups $net $groups
    puts [format "clock pin %s: slew %.3f ns on %s" [get_full_name $pin] $slew $net]
}

# drivers near their limits on the extraction
# repair_design judges the nets it may change on the placement estimate,
# which gave one o21ai_1's 1.1 mm detour 64 fF where the extraction has
# 210 fF, so run r18 ended with 16 slew and 24 capacitance misses at the
# slow corner that the flow's own final report also showed. Here the slow
# corner is read with every capacitance over 0.85 of its extracted value's
# slow-corner scale, and each net that then breaks a slew or capacitance
# limit gets a stronger driver: a buffer or inverter is sized up, and any
# other driver gets an sg13g2_buf_8 beside it that takes over its loads.
# Pads are left as they are; SRAM pins get buffers of their own (below).
proc margin_violations {spef} {
    read_spef -corner slow $spef
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner slow
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        # An SRAM bus pin such as A_DIN[27] matches only as written. Until
        # run r24 only the escaped name was tried, so no SRAM bus pin over a
        # limit was ever buffered or had its driver sized up.
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]] }
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
        lappend pins $pin
    }
    return $pins
}
proc on_sram {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}
set weak_nets {}
set sram_input_pins {}
set sram_output_pins {}
foreach pin [margin_violations $build_dir/${eco_name}_margin.spef] {
    set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    dict set weak_nets $net_name 1
    if {[on_sram $pin] && [get_property $pin direction] eq "input"} {
        dict lappend sram_input_pins $net_name [get_full_name $pin]
    }
    if {[on_sram $pin] && [get_property $pin direction] eq "output"} {
        dict set sram_output_pins $net_name [get_full_name $pin]
    }
}

# SRAM pins with a wider margin
# SRAM nets run in the crowded channels, where a later round's routing can
# take them on a detour: in the preview of run r24 (run r23's second round
# run again, then a third) 4 DIN pins ended over the slew limit and 12 DOUT
# pins over 64 fF, none of which the 0.85 margin had shown before the
# rounds' routing. SRAM pins are therefore judged at 0.75.
foreach pin [margin_violations $build_dir/${eco_name}_sram_margin.spef] {
    if {![on_sram $pin]} continue
    set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    if {[get_property $pin direction] eq "input"} {
        dict lappend sram_input_pins $net_name [get_full_name $pin]
    } else {
        dict set sram_output_pins $net_name [get_full_name $pin]
    }
}
read_spef -corner slow $build_dir/${eco_name}_slow.spef
set upsize [dict create sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4]
set weak_sizes {}
set weak_buffers {}
dict for {net_name flag} $weak_nets {
    set db_net [$block findNet $net_name]
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isPad]} continue
    set master [[$driver getMaster] getName]
    if {[dict exists $upsize $master]} {
        dict set weak_sizes [$driver getName] [dict get $upsize $master]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        dict set weak_buffers $net_name [$driver getName]
    } elseif {$master eq "sg13g2_buf_8" && ![dict exists $sram_input_pins $net_name]} {
        dict set weak_sizes [$driver getName] sg13g2_buf_16
    }
}
puts "nets over a limit with 0.85 of margin: [dict size $weak_nets]; drivers to size up: [dict size $weak_sizes]; drivers to buffer: [dict size $weak_buffers]"

# SRAM input pins at the end of long wires
# Run r20's shared write word reached buf_ram2 and buf_ram3 A_DIN[23] from
# an sg13g2_buf_8 over 0.55 pF with 1.78 ns of slew against 0.60 ns, which
# no driver size mends, since the wire's own resistance sets it. Such a pin
# gets an sg13g2_buf_4 of its own 10 um in front of it in the channel.
set pin_buffers {}
dict for {net_name pin_names} $sram_input_pins {
    foreach pin_name [lsort -unique $pin_names] {
        set pin [get_pins $pin_name]
        set sram [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [[$sram findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        set step [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
        set y [expr {[$sram getOrient] eq "MX" ? $y + $step : $y - 2 * $step}]
        lappend pin_buffers [list $net_name $pin_name $x $y]
    }
}
puts "SRAM input pins to buffer: [llength $pin_buffers]"

# SRAM output pins over their capacitance
# An SRAM's DOUT pin may drive 64 fF. The preview of run r23 (run r22's
# second round run again) had four DOUT pins over it at the slow corner
# (worst the table SRAM's A_DOUT[13], 75.3 fF), each at the end of a long
# wire to its register. Such a pin gets an sg13g2_buf_4 of its own 10 um in
# front of it in the channel. The buffer takes over the loads more than
# 50 um from the pin, so that the capture register beside the pin stays on
# it: in the preview of run r24 each such DOUT net had its capture register
# within 10 um and two gates about 180 um along the channel. With no load
# that far, it takes over every load.
set out_buffers {}
dict for {net_name pin_name} $sram_output_pins {
    set pin [get_pins $pin_name]
    set sram [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$sram findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    set step [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    set y [expr {[$sram getOrient] eq "MX" ? $y + $step : $y - 2 * $step}]
    lappend out_buffers [list $net_name $pin_name $x $y]
}
puts "SRAM output pins to buffer: [llength $out_buffers]"

# The repair skips rebuffering: with the router's wires in place, this
# OpenROAD's rebuffering stopped (RSZ-0074) or crashed in
# makeBufferedNetGroute on the databases of runs r09 and r10, and on the
# placement estimate it strung rebuffer cells in chains. Sizing, pin swaps
# and cloning took run r10's routed layout from -1.25 to -0.19 ns.
set repaired 0
if {$setup_slack < 0 || $hold_slack < 0 || $violators > 0 || [dict size $sram_clock_drivers] > 0
    || [dict size $sram_clock_buffers] > 0
    || [llength $port_taps] > 0
    || [dict size $clock_pin_groups] > 0 || [dict size $weak_sizes] > 0 || [dict size $weak_buffers] > 0
    || [llength $pin_buffers] > 0 || [llength $out_buffers] > 0} {
    # The layout before the repair: each cell's master, place and orientation,
    # and each net's pins.
    set cells_before {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        return [lsort $pins]
    }
    set nets_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets_before [$net getName] [net_pins $net]
    }

    # The estimate is made again after each kind of edit, which else stops
    # the next edit or the repair (EST-0104), and the extraction is read over
    # it again.
    proc estimate_again {eco_name} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::build_dir/${eco_name}_$corner.spef
        }
    }
    set start [clock seconds]
    # A register that an earlier round gave a clock pin buffer of its own
    # leaves that buffer without a load when it moves to an earlier tap. The
    # buffer and its net go: the global router gives a net of one pin no
    # guide, and the detailed router stops on its output pin (DRT-0222, run
    # r43's third and fourth rounds).
    set unloaded 0
    foreach entry $port_taps {
        lassign $entry clock net
        set old_net [$clock getNet]
        $clock disconnect
        $clock connect $net
        if {$old_net eq "NULL" || [llength [$old_net getBTerms]] || [llength [$old_net getITerms]] != 1} continue
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        puts "buffer without a load removed: [$driver getName] on [$old_net getName]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr unloaded
    }
    puts "port registers tapped earlier: [llength $port_taps]; buffers without a load removed: $unloaded"
    if {[llength $port_taps]} { estimate_again $eco_name }
    dict for {name master} $sram_clock_drivers { replace_cell $name $master }
    puts "SRAM clock drivers sized up: [dict size $sram_clock_drivers]"
    if {[dict size $sram_clock_drivers]} { estimate_again $eco_name }
    dict for {key entry} $sram_clock_buffers {
        lassign $key sram_name net_name
        lassign $entry pin_names x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins [get_pins $pin_names] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock_buffer -net_name sram_clock_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    }
    puts "SRAM clock pins buffered: [dict size $sram_clock_buffers]"
    if {[dict size $sram_clock_buffers]} { estimate_again $eco_name }
    set clock_pin_buffers 0
    dict for {net groups} $clock_pin_groups {
        foreach group $groups {
            lassign $group x y pins
            incr clock_pin_buffers
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins [get_pins $pins] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_pin_buffer -net_name clock_pin_net]
            [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        }
    }
    puts "clock pin buffers inserted: $clock_pin_buffers"
    if {$clock_pin_buffers} { estimate_again $eco_name }
    dict for {name master} $weak_sizes { replace_cell $name $master }
    if {[dict size $weak_sizes]} { estimate_again $eco_name }
    dict for {net_name driver_name} $weak_buffers {
        lassign [[$block findInst $driver_name] getLocation] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name strong_driver -net_name strong_driver_net]
    }
    puts "weak drivers sized up: [dict size $weak_sizes]; buffered: [dict size $weak_buffers]"
    if {[dict size $weak_buffers]} { estimate_again $eco_name }
    foreach entry $pin_buffers {
        lassign $entry net_name pin_name x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -load_pins [get_pins $pin_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_pin_buffer -net_name sram_pin_net
    }
    puts "SRAM input pins buffered: [llength $pin_buffers]"
    if {[llength $pin_buffers]} { estimate_again $eco_name }
    set near [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
    foreach entry $out_buffers {
        lassign $entry net_name pin_name x y
        set pin_iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        lassign [$pin_iterm getAvgXY] found pin_x pin_y
        set far_loads {}
        foreach load [get_pins -of_objects [get_nets $net_name]] {
            if {[get_property $load direction] ne "input"} continue
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
            if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $near} { lappend far_loads $load }
        }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if {[llength $far_loads]} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -load_pins $far_loads \
                -location $location -buffer_name sram_out_buffer -net_name sram_out_net
        } else {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
                -location $location -buffer_name sram_out_buffer -net_name sram_out_net
        }
    }
    puts "SRAM output pins buffered: [llength $out_buffers]"
    if {[llength $out_buffers]} { estimate_again $eco_name }
    set chains [rebuffer_chains $block]
    puts "rebuffer cells in chains removed: [llength $chains]"
    if {[llength $chains]} { remove_buffers {*}$chains }

    # The global router must hold routes of its own before the repair: on
    # run r24's second-round layout the resizer's edits reached the router's
    # callbacks with none, and the third round crashed (signal 11 in
    # GlobalRouter::addDirtyNet from swapMaster and from a pin swap). The
    # routing below makes its own global route.
    global_route -congestion_iterations 50
    estimate_again $eco_name

    # test_mode is held at 0 by case analysis, which hides its own net from
    # repair: free it while slew, capacitance and fanout are repaired.
    #
    # The repair's new buffers are sg13g2_buf_4 at the least, and no delay
    # cell: with only the two smaller buffers barred, it took 27
    # sg13g2_dlygate4sd3_1 as fanout buffers on the same database. It judges them
    # on the placement estimate, and in the second round run again on run
    # r22's eco.odb its fanout repair of busy's net (antenna diodes among its
    # twelve loads) put an sg13g2_buf_1 beside one load and gave it loads
    # 1.1 mm away: 0.364 pF and 2.3 ns of slew once routed, and the flow's
    # worst path after routing (-0.72 ns, from the BIST busy flag to the
    # table arbiter's address) where the estimate had -0.08 ns.
    unset_case_analysis [get_ports test_mode]
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
    repair_design -slew_margin 10 -cap_margin 10
    unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
    set_case_analysis 0 [get_ports test_mode]
    # The later rounds repair setup to a margin of 0.05 ns: the routing
    # moved setup from 0.00 to -0.04 ns in run r15. ECO_SETUP_MARGIN sets
    # another margin for a round run by hand (scripts/eco/extra_round.sh).
    set setup_margin [expr {$eco_round >= 2 ? 0.05 : 0.0}]
    if {[info exists ::env(ECO_SETUP_MARGIN)]} {
        set setup_margin $::env(ECO_SETUP_MARGIN)
    }
    # Buffer removal is left out as well: in run r24's third round its slew
    # estimate crashed the resizer (signal 11 in
    # GlobalRouter::getPinGridPositions, from makeBufferedNetGroute), and in
    # the first two rounds it had removed no buffer.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_buffering \
        -skip_buffer_removal

    # slow drivers on short paths
    # The repair sizes, swaps pins and clones but buffers nothing, so a cell
    # that has no larger size keeps its long net: in run r43's fourth round an
    # sg13g2_nand4_1 in the walk's operand select drove 0.085 pF with 1.54 ns
    # of slew at the slow corner, 1.33 ns of the path to coef_c[18], which
    # ended at -0.13 ns. On each path that ends under the repair's margin
    # plus 0.10 ns, a driver whose output slew is over 0.6 ns is sized up
    # if it is a buffer or an inverter (as above) and gets an sg13g2_buf_8
    # beside it that takes over its loads if it is any other cell. Sizes
    # come first and buffers after them, each with the estimate made again.
    set path_margin [expr {$setup_margin + 0.10}]
    set path_sizes {}
    set path_buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $path_margin -sort_by_slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew] || $slew <= 0.6} continue
            set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$driver getMaster] isBlock] || [[$driver getMaster] isPad]} continue
            set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
            if {[[$block findNet $net_name] getSigType] ne "SIGNAL"} continue
            set master [[$driver getMaster] getName]
            if {[dict exists $upsize $master]} {
                dict set path_sizes [$driver getName] [dict get $upsize $master]
            } elseif {$master eq "sg13g2_buf_8"} {
                dict set path_sizes [$driver getName] sg13g2_buf_16
            } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                dict set path_buffers $net_name [$driver getName]
            } else {
                continue
            }
            puts [format "slow driver %s (%s): slew %.3f ns on %s, path slack %.3f ns" [$driver getName] $master \
                $slew $net_name [get_property $path slack]]
        }
    }
    dict for {name master} $path_sizes { replace_cell $name $master }
    if {[dict size $path_sizes]} { estimate_again $eco_name }
    dict for {net_name driver_name} $path_buffers {
        lassign [[$block findInst $driver_name] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name path_driver -net_name path_driver_net
    }
    if {[dict size $path_buffers]} { estimate_again $eco_name }
    puts "slow drivers on short paths: [dict size $path_sizes] sized up, [dict size $path_buffers] buffered"
    report_worst_slack -max

    # capture registers clocked later
    # Sizing, pin swaps and cloning leave the longest arithmetic paths short:
    # run r24f's third round ended its repair at -0.03 ns on the estimate
    # (the energy unit's square_carry to energy_step) and at -0.13 ns once
    # routed. A register that captures such a path and has room on its other
    # sides gets a clock buffer of its own ahead of its clock pin. The cell
    # is the smallest whose delay at the slow corner reaches the step's
    # margin, or else the largest that the limits below allow (in run r25's
    # second round energy_step[30] stood at -0.175 ns, where only
    # sg13g2_dlygate4sd3_1 reached the margin and its hold limit barred it,
    # so that the register kept its clock), from sg13g2_buf_1 (0.17 ns at the slow corner driving one flop,
    # 0.08 ns at the fast corner) and the delay cells sg13g2_dlygate4sd1_1
    # (0.27 and 0.13 ns), sd2 (0.36 and 0.17 ns) and sd3 (0.65 and
    # 0.31 ns), as the kit's Liberty gives them for a 0.15 ns input slew and
    # 5 fF. The paths that the register launches must keep that delay plus
    # 0.10 ns of setup slack, its functional data pins the fast corner's
    # delay plus 0.10 ns of hold slack, and its clock must stay within the latest
    # clk_core arrival, so that the tree's insertion and spread do not grow.
    # Slacks are read again for each register, so each choice sees the
    # buffers placed before it. The step aims 0.15 ns above the repair's
    # margin, since routing a round's changes took 0.10 ns of setup in run
    # r24f's third round (-0.03 ns after the repair, -0.13 ns once routed);
    # it takes the 200 registers with the least slack at most, so that it
    # routes few clock nets again. The scan input's hold is left to the hold
    # repair, which can pad it without touching the functional path: in run
    # r25 the scan input of accumulator_high[30] held the register at
    # 0.179 ns of hold slack, 1 ps short of sg13g2_buf_1's 0.18 ns, and its
    # setup miss of -0.072 ns stayed to sign-off.
    set skew_margin [expr {$setup_margin + 0.15}]
    set skew_cells {
        sg13g2_buf_1 0.17 0.08
        sg13g2_dlygate4sd1_1 0.27 0.13
        sg13g2_dlygate4sd2_1 0.36 0.17
        sg13g2_dlygate4sd3_1 0.65 0.31
    }
    set latest_clock 0.0
    foreach pin $core_clock_pins {
        set latest_clock [expr {max($latest_clock, [get_property $pin arrival_max_rise])}]
    }
    proc pins_slack {pins kind} {
        set worst 1e30
        foreach pin $pins {
            set slack [get_property $pin $kind]
            if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
        }
        return $worst
    }
    set short_pins {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $skew_margin} continue
        lappend short_pins [list $slack $pin]
    }
    set skew_candidates {}
    foreach entry [lsort -real -index 0 $short_pins] {
        set cell [get_cells -of_objects [lindex $entry 1]]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {[dict size $skew_candidates] < 200} { dict set skew_candidates [get_full_name $cell] $cell }
    }
    puts [format "registers under %.2f ns of setup slack after the repair: %d data pins, %d registers taken" \
        $skew_margin [llength $short_pins] [dict size $skew_candidates]]
    set skew_buffers 0
    dict for {cell_name cell} $skew_candidates {
        set clock_pin [lib_pin $cell CLK]
        if {$clock_pin eq "" || ![dict exists $core_clock_names [get_full_name $clock_pin]]} continue
        set data_pins {}
        set output_pins {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "output"} {
                lappend output_pins $pin
            } elseif {[get_property $pin lib_pin_name] ni {CLK RESET_B SET_B}} {
                lappend data_pins $pin
            }
        }
        set capture [pins_slack $data_pins slack_max]
        set launch [pins_slack $output_pins slack_max]
        set functional_pins {}
        foreach pin $data_pins {
            if {[get_property $pin lib_pin_name] ni {SCD SCE}} { lappend functional_pins $pin }
        }
        set hold [pins_slack $functional_pins slack_min]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$capture >= $skew_margin} continue
        set need [expr {$skew_margin - $capture + 0.02}]
        set chosen ""
        foreach {master slow fast} $skew_cells {
            if {$launch - $slow < 0.10 || $hold - $fast < 0.10 || $arrival + $slow > $latest_clock} break
            set chosen $master
            if {$slow >= $need} break
        }
        puts [format "useful skew %s: capture %.3f, launch %.3f, hold %.3f ns, clock %.3f ns: %s" $cell_name \
            $capture $launch $hold $arrival [expr {$chosen eq "" ? "no cell serves" : $chosen}]]
        if {$chosen eq ""} continue
        lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name useful_skew -net_name useful_skew_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        incr skew_buffers
    }
    puts "clock buffers for useful skew: $skew_buffers"
    if {$skew_buffers} { estimate_again $eco_name }

    # clock gate enables
    # The setup repair leaves the gating checks at the clock gates' GATE
    # pins alone: in run r24f the path from the SPI request register to the
    # energy unit's gate stood at -0.11 ns from the second round to the
    # final layout, behind an sg13g2_buf_1 that drove 8 loads (0.146 pF,
    # 0.75 ns of slew) and gates that drove single long wires (0.18 pF,
    # 0.89 ns). Each gate whose enable is short of the useful-skew step's
    # margin has its worst path followed back to the launching register, and
    # in up to three passes each cell on it with a stronger variant in the
    # kit takes the strongest (buffers up to sg13g2_buf_8, inverters up to
    # sg13g2_inv_4), and a cell with none whose output slew passes 0.4 ns at
    # the slow corner gets an sg13g2_buf_8 beside it that takes over its
    # loads.
    set stronger {
        sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
        sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
    }
    foreach master [lsort -unique [lmap cell [get_lib_cells */sg13g2_*_1] { get_name $cell }]] {
        regexp {^(.*)_1$} $master -> family
        if {[dict exists $stronger $master]} continue
        if {[llength [get_lib_cells -quiet */${family}_2]]} { dict set stronger $master ${family}_2 }
    }
    proc gate_enable_path {gate_pin} {
        set cells {}
        set pin $gate_pin
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} break
            set driver [net_driver $net]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            set db_master [[sta::sta_to_db_inst $cell] getMaster]
            if {[$db_master isBlock] || [$db_master isPad] || [lib_pin $cell CLK] ne ""} break
            lappend cells [list $cell $driver]
            set worst ""
            set worst_slack 1e30
            foreach input [get_pins -of_objects $cell] {
                if {[get_property $input direction] ne "input"} continue
                set slack [get_property $input slack_max]
                if {[string is double -strict $slack] && $slack < $worst_slack} {
                    set worst $input
                    set worst_slack $slack
                }
            }
            if {$worst eq ""} break
            set pin $worst
        }
        return $cells
    }
    set gate_pins {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend gate_pins [get_pins "[$inst getName]/GATE"]
        }
    }
    # The cells of every short path are chosen first and edited after, sizes
    # before buffers, each kind with the estimate made again: a buffer
    # inserted after a resize on the same path stopped run r43's first round
    # with EST-0104.
    set gate_edits 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set resizes {}
        set buffers {}
        foreach gate_pin $gate_pins {
            set slack [get_property $gate_pin slack_max]
            if {![string is double -strict $slack] || $slack >= $skew_margin} continue
            set path [gate_enable_path $gate_pin]
            puts [format "clock gate enable %s: %.3f ns, %d cells back to its register" [get_full_name $gate_pin] \
                $slack [llength $path]]
            foreach entry $path {
                lassign $entry cell driver
                set master [get_property $cell ref_name]
                if {[dict exists $stronger $master]} {
                    dict set resizes [get_full_name $cell] [dict get $stronger $master]
                } elseif {[get_property $driver slew_max] > 0.4} {
                    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
                    dict set buffers [get_full_name [get_nets -of_objects $driver]] [list $x $y]
                }
            }
        }
        dict for {name master} $resizes { replace_cell $name $master }
        if {[dict size $resizes]} { estimate_again $eco_name }
        dict for {net location} $buffers {
            lassign $location x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name enable_buffer -net_name enable_net
        }
        if {[dict size $buffers]} { estimate_again $eco_name }
        set edits [expr {[dict size $resizes] + [dict size $buffers]}]
        incr gate_edits $edits
        if {!$edits} break
    }
    puts "clock gate enable paths: $gate_edits cells sized up or buffered"
    # Routing after this repair moves hold: on run r12's routed layout the
    # worst hold went from +0.05 ns after it to -0.06 ns in the final report,
    # the fast corner's worst at a buf_ram2 pin, hence a margin of 0.1 ns.
    repair_timing -hold -hold_margin 0.10

    # Only new and resized cells are legalised: every other placed cell is
    # locked, so that its nets keep their wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    puts "ECO repair: [expr {[clock seconds] - $start}] s"
    report_tns
    report_worst_slack -max
    report_worst_slack -min

    # A net is routed again when its pins changed, or a cell on it is new,
    # resized or moved; every other net keeps its wires. Until run r23 the
    # nets on SRAM and pad pins were routed again in every round as well,
    # since an incremental detailed route over their old wires had stopped on
    # the router's own off-grid pin accesses there (DRT-1010, run r09). In
    # run r23 that made 2,748
    # nets for 164 changed cells, 11,563 violations in the router's first
    # pass, and its search and repair routed the free register branch's root
    # net again 60% longer (0.203 pF to 0.325 pF extracted).
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
            dict set changed_cells $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$dirty} break
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set dirty 1 }
        }
        if {!$dirty} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "cells new, resized or moved: [dict size $changed_cells]; nets routed again: $rerouted"
    # The global route is made anew for every net; the detailed router keeps
    # the wires that are left. An incremental global route (global_route
    # -start_incremental before the repair) stopped in repair_timing on a net
    # whose guides miss one of its pins (GRT-0703, run r12's routed layout).
    # The layer adjustments are lower than the first global route's (0.65,
    # 0.40, 0.15 and 0.10), which keep room for a full detailed route: here
    # the detailed router keeps every wire but those of the nets above. With
    # the first route's values, run r22's second round ended with three cells
    # at an overflow of one at channel A's east mouth (GRT-0116), on Metal3's
    # and Metal5's horizontal capacity, where the SRAM input nets from the
    # drivers east of the banks enter the channel.
    # A round whose routing stops leaves the layout that it started from,
    # and says so in its log and in ${eco_name}_fallback.txt; sign-off then
    # judges that layout. Run r22's second round stopped in its global route
    # (GRT-0116) and, with the congestion let through, in the antenna round's
    # detailed route (DRT-0352), which ended make signoff with no layout.
    if {[catch {
        set_global_routing_layer_adjustment Metal2 0.50
        set_global_routing_layer_adjustment Metal3 0.25
        set_global_routing_layer_adjustment Metal4 0.10
        set_global_routing_layer_adjustment Metal5 0.05
        global_route -congestion_iterations 50 \
            -congestion_report_file $build_dir/${eco_name}_congestion.rpt

        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        check_placement

        set start [clock seconds]
        detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -verbose 1
        puts "ECO detailed route: [expr {[clock seconds] - $start}] s"

        # Antenna repair in up to three rounds: after one round, 2 of the 22 nets
        # that the ECO's route left on run r12's routed layout still broke the
        # rule.
        check_antennas -report_file $build_dir/${eco_name}_antenna.rpt
        set violations [ant::antenna_violation_count]
        puts "antenna violations after the ECO: $violations"
        for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
            foreach inst [$block getInsts] {
                if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            repair_antennas -iterations 5 -ratio_margin 10
            filler_placement {sg13g2_fill_2 sg13g2_fill_1}
            global_connect
            check_placement
            detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -verbose 1
            check_antennas -report_file $build_dir/${eco_name}_antenna.rpt
            set violations [ant::antenna_violation_count]
            puts "antenna violations after repair round $round: $violations"
        }
    } route_error]} {
        puts "ECO round $eco_round: routing stopped ($route_error); the layout of $eco_from.odb stands"
        set fallback [open $build_dir/${eco_name}_fallback.txt w]
        puts $fallback "ECO round $eco_round: routing stopped ($route_error); $eco_name.odb is a copy of $eco_from.odb"
        close $fallback
    } else {
        write_db $build_dir/$eco_name.odb
        set repaired 1
    }
} else {
    puts "no violation: the routed layout passes unchanged"
}

# An unchanged layout is copied, not written again: extract_parasitics drops
# the router's patches, and the copy written after it broke the minimum area
# rule in 19,000 places (run r10).
# The copy takes the time of its writing, since file copy keeps the
# source's and make would then build the round again (run r43's third round,
# rebuilt by make checks beside the sign-off command).
if {!$repaired} {
    file copy -force $build_dir/$eco_from.odb $build_dir/$eco_name.odb
    file mtime $build_dir/$eco_name.odb [clock seconds]
}
