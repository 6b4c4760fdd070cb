# Prints the [power] sources of signoff/kladno_chip.toml: one feed point for
# each core supply pad, on the stub or ring wire that meets the pad's
# core-side bus. Run on the power grid database:
#   ODB=build/flow/pdn.odb openroad -no_init -exit scripts/supply_sources.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "error: set ODB to a database with the power grid"
    exit 2
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A pad's feed point is the centre of the overlap of its outline with a
# wire of its net on TopMetal1 or TopMetal2. pdngen's stubs on the east and
# west sides meet the pad ring's supply bus beside the supply pads, not in
# them, so there the feed point is the nearest point of the nearest stub.
set sources {VDD {} VSS {}}
set missing 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    switch $master {
        sg13g2_IOPadVdd { set net_name VDD }
        sg13g2_IOPadVss { set net_name VSS }
        default { continue }
    }
    set pad [$inst getBBox]
    set point ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} continue
            set x0 [expr {max([$box xMin], [$pad xMin])}]
            set y0 [expr {max([$box yMin], [$pad yMin])}]
            set x1 [expr {min([$box xMax], [$pad xMax])}]
            set y1 [expr {min([$box yMax], [$pad yMax])}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            if {$point eq "" || $area > [lindex $point 0]} {
                set point [list $area $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
            }
        }
    }
    if {$point eq ""} {
        set centre_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
        set centre_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {TopMetal1 TopMetal2}} continue
                # stubs only: short wires that reach into the pad ring
                if {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) > 100 * $dbu} continue
                set x [expr {min(max($centre_x, [$box xMin]), [$box xMax])}]
                set y [expr {min(max($centre_y, [$box yMin]), [$box yMax])}]
                set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
                if {$distance > 200 * $dbu} continue
                if {$point eq "" || $distance < [lindex $point 0]} {
                    set point [list $distance $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
        }
    }
    if {$point eq ""} {
        puts "error: [$inst getName] meets no $net_name wire"
        incr missing
        continue
    }
    lassign $point area layer x y
    dict lappend sources $net_name [format {["%s", %.3f, %.3f]} $layer $x $y]
}
if {$missing} { exit 1 }
foreach net_name {VDD VSS} {
    puts "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
