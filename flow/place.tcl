source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
read_sdc constraints/flow.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $cell_dont_use

# SRAM pin registers
# The registers that capture an SRAM's DOUT, and those that drive its
# address, data and enables, stand in the channel beside the pin they
# serve, 20 um from the SRAM's pin edge, fixed while the global placer runs
# and packed by legalisation afterwards. Moved after global placement, they
# kept the placer's buffer trees for their scan enable, reset and clock,
# whose wires then crossed the SRAMs (run r19b: 947 global-route overflows
# against 196).
# Clock to DOUT takes 6.74 ns of the 8.68 ns period at the slow corner, so
# the capture wire must stay short, and with the SRAM clock level with the
# flops the launching wires must be short too. The soft blockage over the
# channel keeps every other cell of the global placer out. A register that
# serves several SRAMs (the sample buffer's write word feeds all five
# banks) is placed by the global placer.
set dbu [$block getDbUnitsPerMicron]
set pin_offset [expr {round(20.0 * $dbu)}]
set sram_inputs {A_ADDR* A_DIN* A_MEN A_WEN A_REN}

proc is_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# register name to a list of {SRAM pin} it serves, through buffers
proc registers_behind {net upstream depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$upstream && [$iterm isOutputSignal]} {
            if {[is_flop $inst]} {
                lappend found $inst
            } elseif {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set found [concat $found [registers_behind [[$inst findITerm A] getNet] 1 [expr {$depth - 1}]]]
            }
        } elseif {!$upstream && [$iterm isInputSignal]} {
            if {[is_flop $inst] && $pin eq "D"} {
                lappend found $inst
            } elseif {$depth > 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set found [concat $found [registers_behind [[$inst findITerm X] getNet] 0 [expr {$depth - 1}]]]
            }
        }
    }
    return $found
}

set served {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set input 0
        foreach pattern $sram_inputs {
            if {[string match $pattern $pin]} { set input 1 }
        }
        if {[string match A_DOUT* $pin]} {
            set registers [registers_behind $net 0 3]
        } elseif {$input} {
            set registers [registers_behind $net 1 3]
        } else {
            continue
        }
        foreach register $registers {
            dict lappend served [$register getName] [list $sram $iterm]
        }
    }
}

set moved {}
set pinned {}
set shared 0
dict for {name pins} $served {
    set srams [lsort -unique [lmap entry $pins {lindex $entry 0}]]
    if {[llength $srams] > 1} {
        incr shared
        continue
    }
    set sram [lindex $srams 0]
    set register [$block findInst $name]
    lassign [[lindex $pins 0 1] getAvgXY] ok pin_x pin_y
    if {[$sram getOrient] eq "MX"} {
        set y [expr {[[$sram getBBox] yMax] + $pin_offset}]
    } else {
        set y [expr {[[$sram getBBox] yMin] - $pin_offset - [[$register getMaster] getHeight]}]
    }
    $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
    $register setPlacementStatus FIRM
    lappend pinned $register
    dict incr moved [$sram getName]
}
dict for {sram count} $moved {
    puts [format "SRAM pin registers: %-44s %4d beside its pins" $sram $count]
}
puts "SRAM pin registers shared by several SRAMs, placed by the global placer: $shared"

# global placement
# Timing-driven weighting runs a virtual repair each time overflow crosses a
# step, which takes the place of buffering the pre-placement netlist.
# Routability mode is left on with the kit's default inflation.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.60 \
    -pad_left 1 -pad_right 1
puts "global placement: [expr {[clock seconds] - $start}] s"
foreach register $pinned {
    $register setPlacementStatus PLACED
}

# one tie cell per load, placed beside it
# Ties come after global placement, so that the ties of the SRAMs' A_BM
# and A_BIST_BM pins stay beside their pins inside the channels, which the
# global placer keeps free of logic.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}
global_connect

# scan chains
# Flops are stitched by their global placement. Chains 0 to 5 share the
# clk_core flops in six vertical strips of equal count, chain 6 holds clk_sample
# and chain 7 clk_spi, whose falling-edge flops come first so that every flop
# shifts once per cycle. Each chain runs north to south in bands that
# alternate in direction, from its scan_in pad to its scan_out mux.
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(40.0 * $dbu)}]

proc scan_flops {args} {
    set flops {}
    foreach cell [all_registers -edge_triggered -cells {*}$args] {
        if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
            lappend flops $cell
        }
    }
    return $flops
}

proc flop_record {cell} {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    return [list $inst $x $y]
}

proc serpentine {records} {
    set rows {}
    foreach record $records {
        dict lappend rows [expr {-([lindex $record 2] / $::band)}] $record
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $key]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        set order [concat $order $sorted]
        set forward [expr {!$forward}]
    }
    return $order
}

set core_flops {}
foreach cell [scan_flops -rise_clock clk_core] {
    lappend core_flops [flop_record $cell]
}
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 6} {incr chain} {
    set first [expr {$chain * $count / 6}]
    set last [expr {($chain + 1) * $count / 6 - 1}]
    lappend chains clk_core [serpentine [lrange $core_flops $first $last]]
}
set sample_flops {}
foreach cell [scan_flops -rise_clock clk_sample] {
    lappend sample_flops [flop_record $cell]
}
lappend chains clk_sample [serpentine $sample_flops]
set falling {}
foreach cell [scan_flops -fall_clock clk_spi] {
    lappend falling [flop_record $cell]
}
set rising {}
foreach cell [scan_flops -rise_clock clk_spi] {
    lappend rising [flop_record $cell]
}
lappend chains clk_spi [concat [serpentine $falling] [serpentine $rising]]

set stitched 0
foreach {clock records} $chains {
    incr stitched [llength $records]
}
set registers [llength [scan_flops]]
if {$stitched != $registers} {
    error "$stitched flops in chains, $registers in the design"
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set handle [open $build_dir/scan_chains.txt w]
set chain 0
foreach {clock records} $chains {
    set flops [lmap record $records {lindex $record 0}]

    # A chain never ends on a synchronizer's first stage.
    if {[regexp {(sync|release)_stage1} [[lindex $flops end] getName]]} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }

    set scan_input [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]
    if {$scan_input eq "NULL"} {
        error "scan_in$chain pad drives no net"
    }
    set tail_net [output_net [lindex $flops end]]
    foreach iterm [$scan_input getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tail_net
        }
    }
    set previous $scan_input
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }

    puts $handle "chain $chain clock $clock length [llength $flops]"
    foreach flop $flops {
        puts $handle "    [$flop getName]"
    }
    puts "scan chain $chain: $clock, [llength $flops] flops"
    incr chain
}
close $handle

estimate_parasitics -placement
write_db $build_dir/global_place.odb

# electrical repair
# Slew, capacitance and the fanout limit of 8 are fixed on the placed wires
# before legalisation, so the buffers land next to their loads.
set start [clock seconds]
# test_mode is held at 0 by case analysis, which hides its own net from
# repair: free it while slew, capacitance and fanout are repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
puts "repair_design: [expr {[clock seconds] - $start}] s"

# channel keep-out
# The global placer keeps logic out of the channels, but its repair buffers
# and the legaliser can still leave a few gates inside. Every cell in a
# channel that is neither an SRAM pin register, a BIST collar cell of the
# channel's SRAMs, nor a tie, buffer, inverter, delay cell or antenna diode
# moves to the channel's nearer mouth before legalisation.
proc channel_boxes {block} {
    set spine {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ([string match *u_buf_ram* [$inst getName]] ||
            [string match *u_table_ram* [$inst getName]])} {
            lappend spine [list [[$inst getBBox] yMin] $inst]
        }
    }
    set boxes {}
    set spine [lsort -integer -index 0 $spine]
    for {set i 0} {$i < [llength $spine] - 1} {incr i} {
        set lower [lindex $spine $i 1]
        set upper [lindex $spine [expr {$i + 1}] 1]
        if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
            lappend boxes [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] \
                [[$lower getBBox] xMax] [[$upper getBBox] yMin] [list $lower $upper]]
        }
    }
    return $boxes
}

proc serves_channel {inst srams} {
    set master [[$inst getMaster] getName]
    foreach pattern {sg13g2_tie* sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp} {
        if {[string match $pattern $master]} { return 1 }
    }
    foreach sram $srams {
        set prefix [string map {.u_macro ""} [$sram getName]]
        if {[string match "$prefix.u_collar.*" [$inst getName]]} { return 1 }
    }
    if {![is_flop $inst]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[lsearch -exact $srams [$other getInst]] >= 0} { return 1 }
        }
    }
    return 0
}

proc evict_from_channels {block} {
    set dbu [$block getDbUnitsPerMicron]
    set evicted 0
    foreach channel [channel_boxes $block] {
        lassign $channel x0 y0 x1 y1 srams
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore] || [$inst isFixed]} continue
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            if {$x + $width <= $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
            if {[serves_channel $inst $srams]} continue
            set mouth_x [expr {$x - $x0 < $x1 - $x ? $x0 - $width - round(20.0 * $dbu) : $x1 + round(20.0 * $dbu)}]
            $inst setLocation $mouth_x $y
            incr evicted
        }
    }
    return $evicted
}
puts "channel keep-out: [evict_from_channels $block] cells moved to the mouths"

# detailed placement
set start [clock seconds]
set_placement_padding -global -left 0 -right 0
detailed_placement
# legalisation can push a cell from a crowded mouth into a channel
for {set round 1} {$round <= 3} {incr round} {
    set evicted [evict_from_channels $block]
    puts "channel keep-out after legalisation, round $round: $evicted cells moved to the mouths"
    if {!$evicted} break
    detailed_placement
}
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
