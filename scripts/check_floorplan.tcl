source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {object} {
    set rect [expr {[catch {$object getBBox} found] ? $object : $found}]
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set macros {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
        lappend pads $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
    }
}

# utilization: cells and macros over the core, fill and decap excluded
set area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / $core_area}]
verdict utilization [expr {$utilization <= $target_utilization}] \
    [format "%.1f%% of %.0f um2 (at most %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]

# macros: orientation, placement status, inside the core, no overlap
set illegal {}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni $macro_orients} { lappend illegal "$name is [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name is [$inst getPlacementStatus]" }
    lassign [box $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { lappend illegal "$name leaves the core" }
    foreach other $macros {
        if {$other ne $inst && [$inst getName] < [$other getName] && [overlaps [box $inst] [box $other]]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] == 9 && ![llength $illegal]}] \
    "[llength $macros] SRAMs, R0 or MX, fixed, inside the core[expr {[llength $illegal] ? ": [join $illegal {; }]" : ""}]"

# pin channels: buf0/buf1 across A, buf2/buf3 across B, buf4/table across C
proc find_macro {pattern} {
    foreach inst $::macros {
        if {[regexp $pattern [$inst getName]]} { return $inst }
    }
    return ""
}
proc pin_edge {inst} {
    lassign [box $inst] x0 y0 x1 y1
    return [expr {[$inst getOrient] eq "R0" ? $y0 : $y1}]
}
set facing {}
set channel_boxes {}
foreach {lower upper channel} {u_buf_ram0 u_buf_ram1 A u_buf_ram2 u_buf_ram3 B u_buf_ram4 u_table_ram C} {
    set below [find_macro "${lower}\\y"]
    set above [find_macro "${upper}\\y"]
    if {$below eq "" || $above eq ""} {
        lappend facing "channel $channel has no pair"
        continue
    }
    set gap [microns [expr {[pin_edge $above] - [pin_edge $below]}]]
    lappend channel_boxes $channel [list [lindex [box $below] 0] [pin_edge $below] \
        [lindex [box $below] 2] [pin_edge $above]] [list [$below getName] [$above getName]]
    if {[$below getOrient] ne "MX" || [$above getOrient] ne "R0" || abs($gap - $channel_height) > 10.0} {
        lappend facing [format "channel %s: %s %s below %s %s, %.1f um" $channel \
            [$below getName] [$below getOrient] [$above getName] [$above getOrient] $gap]
    }
}
foreach index {0 1 2} {
    set inst [find_macro "u_energy_ram${index}\\y"]
    if {$inst eq "" || [$inst getOrient] ne "MX" || [lindex [box $inst] 1] != [lindex $core_box 1]} {
        lappend facing "u_energy_ram$index is not on the south edge facing north"
    }
}
verdict channels [expr {![llength $facing]}] \
    "pins face across $channel_height um channels[expr {[llength $facing] ? ": [join $facing {; }]" : ""}]"

# keep-outs: no cell inside a macro halo, each channel's mouths under a soft
# blockage, and inside a channel only the pin registers of its two SRAMs and
# the cells that serve their pins
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach cell $cells {
        if {[$cell isPlaced] && [overlaps $keepout [box $cell]]} { incr intruders }
    }
}

proc serves_pins {cell srams} {
    set master [[$cell getMaster] getName]
    foreach pattern {sg13g2_tie* sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap*} {
        if {[string match $pattern $master]} { return 1 }
    }
    foreach sram $srams {
        # the BIST collar stands beside its SRAM
        set prefix [string map {.u_macro ""} $sram]
        if {[string match "$prefix.u_collar.*" [$cell getName]]} { return 1 }
    }
    # a cell with a net on one of the SRAMs' pins, directly or through
    # buffers: the DOUT capture and pin registers, and the last gate of a
    # pin's decode
    return [reaches_sram $cell $srams 3]
}

proc reaches_sram {cell srams depth} {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            if {[lsearch -exact $srams [$inst getName]] >= 0} { return 1 }
            if {$depth > 1 && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
                [reaches_sram $inst $srams [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set open_mouths {}
set intruding {}
foreach {channel wanted srams} $channel_boxes {
    lassign $wanted wx0 wy0 wx1 wy1
    set mouth [expr {round($mouth_depth * $dbu)}]
    foreach mouth_box [list [list [expr {$wx0 - $mouth}] $wy0 $wx0 $wy1] [list $wx1 $wy0 [expr {$wx1 + $mouth}] $wy1]] {
        lassign $mouth_box mx0 my0 mx1 my1
        set covered 0
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} continue
            set area [$blockage getBBox]
            if {[$area xMin] <= $mx0 && [$area yMin] <= $my0 && [$area xMax] >= $mx1 && [$area yMax] >= $my1} {
                set covered 1
            }
        }
        if {!$covered} { lappend open_mouths $channel }
    }
    set count 0
    foreach cell $cells {
        if {![$cell isPlaced] || ![overlaps $wanted [box $cell]]} continue
        if {![serves_pins $cell $srams]} {
            incr count
            if {$count <= 3} { lappend intruding "[$cell getName] ([[$cell getMaster] getName]) in $channel" }
        }
    }
    if {$count > 3} { lappend intruding "[expr {$count - 3}] more in $channel" }
}
verdict keep-outs [expr {$intruders == 0 && [llength $channel_boxes] == 9 && ![llength $open_mouths] && ![llength $intruding]}] \
    "$intruders cells inside a $macro_halo um macro halo, channel mouths without a soft blockage: [expr {[llength $open_mouths] ? [join [lsort -unique $open_mouths] {, }] : "none"}], other logic in the channels: [expr {[llength $intruding] ? [join $intruding {; }] : "none"}]"

# pad sides
set signal_side {
    clk_core west clk_sample west sample_i0 west sample_i1 west sample_q0 west sample_q1 west
    spi_sck east spi_cs_n east spi_mosi east spi_miso east irq east rst_n east
    scan_en north test_mode south
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set signal_side scan_in$bit north
    dict set signal_side scan_out$bit south
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
set misplaced {}
set sides {}
foreach inst $pads {
    set name [$inst getName]
    lassign [box $inst] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set side [lindex [lsort -real -index 1 [list \
        [list west [expr {$cx - $dx0}]] [list east [expr {$dx1 - $cx}]] \
        [list south [expr {$cy - $dy0}]] [list north [expr {$dy1 - $cy}]]]] 0 0]
    if {[regexp {^u_pad_(\w+)$} $name -> port] && [dict exists $signal_side $port]} {
        set wanted [dict get $signal_side $port]
    } elseif {[regexp {^u_pad_(?:io)?v(?:dd|ss)_([nsew])\d*$} $name -> letter]} {
        set wanted [dict get {w west e east n north s south} $letter]
    } else {
        set wanted unknown
    }
    if {$side ne $wanted} { lappend misplaced "$name on $side" }
    dict incr sides $side
    if {$name eq "u_pad_clk_core"} {
        set middle [expr {abs($cy - ($dy0 + $dy1) / 2.0) / ($dy1 - $dy0)}]
        if {$middle > 1.0 / 6} { lappend misplaced "u_pad_clk_core is not in the middle third of the west side" }
    }
}
verdict pad-sides [expr {[llength $pads] == 50 && ![llength $misplaced]}] \
    "[llength $pads] pads, $sides[expr {[llength $misplaced] ? ": [join $misplaced {; }]" : ""}]"

# layers: signals on Metal2 to Metal5, supplies on Metal1 to TopMetal2, Metal5
# straps only over the SRAMs (the landing pads of via stacks aside)
set tech [ord::get_db_tech]
proc routing_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set signal_low [routing_level [lindex $signal_layers 0]]
set signal_high [routing_level [lindex $signal_layers 1]]
set supply_low [routing_level [lindex $supply_layers 0]]
set supply_high [routing_level [lindex $supply_layers 1]]
set layer_faults {}
if {$signal_layers ne {Metal2 Metal5} || $supply_layers ne {Metal1 TopMetal2}} {
    lappend layer_faults "flow settings give signals $signal_layers and supplies $supply_layers"
}
set metal5 [routing_level Metal5]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level < $supply_low || $level > $supply_high} {
                    lappend layer_faults "[$net getName] on [[$shape getTechLayer] getName]"
                } elseif {$level == $metal5} {
                    set over 0
                    foreach inst $macros {
                        if {[overlaps [box $shape] [box $inst]]} { set over 1 }
                    }
                    if {!$over} { lappend layer_faults "[$net getName] Metal5 strap outside the SRAMs" }
                }
            }
        }
    } elseif {[set wire [$net getWire]] ne "NULL"} {
        foreach layer [lsort -unique [lmap shape [$wire getShapes] { [[$shape getTechLayer] getName] }]] {
            set level [routing_level $layer]
            if {$level && ($level < $signal_low || $level > $signal_high)} {
                lappend layer_faults "[$net getName] routed on $layer"
            }
        }
    }
}
verdict layers [expr {![llength $layer_faults]}] \
    "signals [join $signal_layers -], supplies [join $supply_layers -][expr {[llength $layer_faults] ? ": [join [lrange [lsort -unique $layer_faults] 0 9] {; }]" : ""}]"

# SRAM supplies: every upright Metal4 pin has a Metal4 to Metal5 via on its net
proc via_boxes {net_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4"} { lappend found [box $shape] }
        }
    }
    return $found
}
set vias(VDD) [via_boxes VDD]
set vias(VSS) [via_boxes VSS]
set open_pins {}
set pin_count 0
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open_pins "[$inst getName]/[$mterm getName] has no supply net"
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "Metal4"} continue
                incr pin_count
                if {[$inst getOrient] eq "MX"} {
                    set pin [list [expr {$x0 + [$shape xMin]}] [expr {$y1 - [$shape yMax]}] [expr {$x0 + [$shape xMax]}] [expr {$y1 - [$shape yMin]}]]
                } else {
                    set pin [list [expr {$x0 + [$shape xMin]}] [expr {$y0 + [$shape yMin]}] [expr {$x0 + [$shape xMax]}] [expr {$y0 + [$shape yMax]}]]
                }
                set joined 0
                foreach via $vias([$net getName]) {
                    if {[overlaps $pin $via]} {
                        set joined 1
                        break
                    }
                }
                if {!$joined} { lappend open_pins "[$inst getName]/[$mterm getName] at [format %.1f [microns [lindex $pin 1]]]" }
            }
        }
    }
}
set unconnected 0
foreach inst [concat $cells $pads] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
verdict supplies [expr {![llength $open_pins] && !$unconnected}] \
    "$pin_count SRAM supply pins checked, $unconnected cell or pad supply pins without a net[expr {[llength $open_pins] ? ": [join [lrange $open_pins 0 9] {; }]" : ""}]"

# scan: ports present, every flop a scan flop or one with a scan twin
set scan_ready {sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set missing {}
foreach port {scan_en test_mode} {
    if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
    }
}
set flops 0
set strangers {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
        incr flops
        if {$master ni $scan_ready} { lappend strangers $master }
    }
}
set strangers [lsort -unique $strangers]
verdict scan [expr {![llength $missing] && ![llength $strangers]}] \
    "$flops flops, all scan-ready, 8 chain ports[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $strangers] ? ", no scan twin: $strangers" : ""}]"

# chains: traced from each scan_in pad through SCD pins, past repair buffers
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc next_scan_flops {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        if {[[$source getMaster] isPad]} { return [$source getName] }
        set input ""
        foreach pin {A CLK} {
            if {[set iterm [$source findITerm $pin]] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

set chain_faults {}
set core_lengths {}
set chained 0
set pad_clock {u_pad_clk_core clk_core u_pad_clk_sample clk_sample u_pad_spi_sck clk_spi}
for {set chain 0} {$chain < 8} {incr chain} {
    set pad [$block findInst u_pad_scan_in$chain]
    set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
    set chain_flops {}
    set clocks {}
    while {$net ne "NULL"} {
        set next [next_scan_flops $net]
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks at [[lindex $next 0] getName]"
            break
        }
        if {![llength $next]} break
        set flop [lindex $next 0]
        lappend chain_flops $flop
        set source [clock_source $flop]
        dict set clocks [expr {[dict exists $pad_clock $source] ? [dict get $pad_clock $source] : "unknown"}] 1
        set net [[$flop findITerm Q] getNet]
        if {[llength $chain_flops] > 20000} {
            lappend chain_faults "chain $chain loops"
            break
        }
    }
    incr chained [llength $chain_flops]
    if {![llength $chain_flops]} {
        lappend chain_faults "chain $chain is empty"
        continue
    }
    set wanted [expr {$chain < 6 ? "clk_core" : $chain == 6 ? "clk_sample" : "clk_spi"}]
    if {[dict keys $clocks] ne [list $wanted]} {
        lappend chain_faults "chain $chain holds [dict keys $clocks], not $wanted alone"
    }
    if {[regexp {(sync|release)_stage1} [[lindex $chain_flops end] getName]]} {
        lappend chain_faults "chain $chain ends on [[lindex $chain_flops end] getName]"
    }
    if {$chain < 6} { lappend core_lengths [llength $chain_flops] }
    set out [$block findInst u_pad_scan_out$chain]
    set tail_net [[[lindex $chain_flops end] findITerm Q] getNet]
    set reached 0
    set nets [list [[$out findITerm c2p] getNet]]
    for {set depth 0} {$depth < 6 && !$reached} {incr depth} {
        set inputs {}
        foreach current $nets {
            if {$current eq $tail_net} { set reached 1 }
            set driver [$current getFirstOutput]
            if {$driver eq "NULL"} continue
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
            }
        }
        set nets $inputs
    }
    if {!$reached} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
}
set spread 1.0
if {[llength $core_lengths] == 6} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
}
if {$chained != $flops} {
    lappend chain_faults "$chained of $flops flops in chains"
}
verdict chains [expr {![llength $chain_faults] && $spread <= 0.05}] \
    [format "8 chains, %d flops, clk_core chains %s (spread %.1f%%, at most 5%%)%s" $chained [join $core_lengths /] \
        [expr {100 * $spread}] [expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 9] {; }]" : ""}]]

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
