source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring in TopMetal1 and TopMetal2 is fed by the twelve core supply pads.
# Metal1 rails reach the vertical TopMetal1 straps through via stacks, and
# the horizontal TopMetal2 straps run over the whole core, SRAMs included.
# The ring's lines are 10 um wide and run the length of the core, so the two
# nets are spaced by the kit's rule TM2.bR (5.0 um beside a TopMetal2 line
# wider than 5.0 um over a run of more than 50 um), not by TM2.b alone.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Horizontal Metal5 straps cross the upright Metal4 supply pins and join the
# TopMetal1 straps above. VDD! reaches only the lower 38.8 um of a macro in
# R0 and VDDARRAY! starts 45.5 um up, so the straps are set per instance
# from its orientation: offsets below are from the pin edge of the macro.
set strap_width 3.0
set straps(191.34) {VDD 6 VSS 16 VDD 26 VSS 50 VDD 70 VSS 90 VDD 110 VSS 130 VDD 150 VSS 170}
set straps(64.36) {VDD 6 VSS 16 VDD 26 VSS 36 VDD 48 VSS 56}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach master_name $sram_masters {
    set master [[ord::get_db] findMaster $master_name]
    set height [format %.2f [expr {double([$master getHeight]) / $dbu}]]
    foreach orient $macro_orients {
        set grid ${master_name}_$orient
        define_pdn_grid -macro -name $grid -cells $master_name -orient $orient \
            -grid_over_boundary -voltage_domains CORE -halo 0
        foreach {net offset} $straps($height) {
            if {$orient eq "MX"} {
                set offset [expr {$height - $offset - $strap_width}]
            }
            add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -nets $net \
                -offset $offset -pitch $height -number_of_straps 1
        }
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
}

pdngen

# north and south supply pads
# pdngen runs ring stubs only to the east and west pads. On the north and
# south sides each core supply pad gets a stub of its own. A VDD pad has a
# TopMetal2 pin at its core-side bus, which the stub from the outer VDD ring
# overlaps. A VSS pad has its bus on TopMetal1 alone, so its stub runs on
# TopMetal1 under the VDD ring and drops a via onto the inner VSS ring.
set stub_width 18.0
set ring_via [$block findVia via6_7_18000_8330_4_9_1960_1960]
if {$ring_via eq "NULL"} {
    error "no TopMetal1 to TopMetal2 via of the core ring to reuse for the pad stubs"
}

proc ring_segment {net_name side} {
    # the horizontal ring segment of a net nearest the die edge on one side
    set block [ord::get_db_block]
    set found ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box xMax] - [$box xMin] < [[$block getDieArea] dx] / 2} continue
            set y [$box yMin]
            if {$found eq "" || ($side eq "north" && $y > [lindex $found 0]) || ($side eq "south" && $y < [lindex $found 0])} {
                set found [list $y [$box yMax]]
            }
        }
    }
    if {$found eq ""} { error "no TopMetal2 ring segment of $net_name on the $side side" }
    return $found
}

proc pin_boxes {inst pin_name layer_name} {
    # a pad pin's shapes on one layer, in die coordinates, for R0 and MX pads
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set height [$master getHeight]
    set boxes {}
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            if {[$inst getOrient] eq "MX"} {
                lappend boxes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + $height - [$box yMax]}] \
                    [expr {$x0 + [$box xMax]}] [expr {$y0 + $height - [$box yMin]}]]
            } else {
                lappend boxes [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                    [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set half_stub [expr {round($stub_width * $dbu / 2)}]
set stubs 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} continue
    set side [expr {$orient eq "MX" ? "north" : "south"}]
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set x0 [expr {$centre - $half_stub}]
    set x1 [expr {$centre + $half_stub}]
    if {$master_name eq "sg13g2_IOPadVdd"} {
        set net [$block findNet VDD]
        lassign [ring_segment VDD $side] ring_y0 ring_y1
        # the pin nearest the core
        set pin ""
        foreach box [pin_boxes $inst vdd TopMetal2] {
            set pin_y [expr {$side eq "north" ? -[lindex $box 1] : [lindex $box 3]}]
            if {$pin eq "" || $pin_y > [lindex $pin 0]} { set pin [list $pin_y $box] }
        }
        lassign [lindex $pin 1] -> pin_y0 -> pin_y1
        set swire [odb::dbSWire_create $net ROUTED]
        if {$side eq "north"} {
            odb::dbSBox_create $swire $tm2 $x0 $ring_y0 $x1 $pin_y1 STRIPE
        } else {
            odb::dbSBox_create $swire $tm2 $x0 $pin_y0 $x1 $ring_y1 STRIPE
        }
    } else {
        set net [$block findNet VSS]
        lassign [ring_segment VSS $side] ring_y0 ring_y1
        set pin ""
        foreach box [pin_boxes $inst vss TopMetal1] {
            set pin_y [expr {$side eq "north" ? -[lindex $box 1] : [lindex $box 3]}]
            if {$pin eq "" || $pin_y > [lindex $pin 0]} { set pin [list $pin_y $box] }
        }
        lassign [lindex $pin 1] -> pin_y0 -> pin_y1
        # The stub moves along the pad, at most 25 um off its centre, until
        # it clears the TopMetal1 straps of both nets by 2 um. Over a VSS
        # strap its via met the strap's own via onto the ring, 24 TopVia2
        # spacing errors on run r20.
        set clearance [expr {round(2.0 * $dbu)}]
        set y_low [expr {min($ring_y0, $pin_y0)}]
        set y_high [expr {max($ring_y1, $pin_y1)}]
        set vdd_straps {}
        foreach strap_net {VDD VSS} {
            foreach swire [[$block findNet $strap_net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
                    if {[$box yMax] - [$box yMin] < 100 * $dbu} continue
                    if {[$box yMax] > $y_low && [$box yMin] < $y_high} {
                        lappend vdd_straps [list [$box xMin] [$box xMax]]
                    }
                }
            }
        }
        set placed_stub 0
        foreach offset {0 -5 5 -10 10 -15 15 -20 20 -25 25} {
            set shifted [expr {$centre + round($offset * $dbu)}]
            set x0 [expr {$shifted - $half_stub}]
            set x1 [expr {$shifted + $half_stub}]
            set clear 1
            foreach strap $vdd_straps {
                if {[lindex $strap 1] + $clearance > $x0 && [lindex $strap 0] - $clearance < $x1} { set clear 0 }
            }
            if {$clear} {
                set centre $shifted
                set placed_stub 1
                break
            }
        }
        if {!$placed_stub} {
            error "no room for the VSS stub of [$inst getName] between the TopMetal1 straps"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        if {$side eq "north"} {
            odb::dbSBox_create $swire $tm1 $x0 $ring_y0 $x1 $pin_y1 STRIPE
        } else {
            odb::dbSBox_create $swire $tm1 $x0 $pin_y0 $x1 $ring_y1 STRIPE
        }
        odb::dbSBox_create $swire $ring_via $centre [expr {($ring_y0 + $ring_y1) / 2}] STRIPE
    }
    incr stubs
    puts "supply stub: [$inst getName] on the $side side at x [expr {$centre / double($dbu)}]"
}
if {$stubs != 6} {
    error "$stubs north and south supply pads got stubs, 6 expected"
}

# Every supply net must reach the pads in one piece. Only pads and macros
# are fixed yet, so the cells are checked again after placement.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}
write_db $build_dir/pdn.odb
