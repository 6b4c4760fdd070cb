read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set output [open $::env(PADS) w]
puts $output "die\t[expr {[$die xMax] / $micron}]\t[expr {[$die yMax] / $micron}]"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} { continue }

    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} { error "[$inst getName] has no bond pad" }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]

    # the port is the top-level pin drawn on the bond pad
    set port ""
    set direction ""
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin]
                        && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
                    set port [$bterm getName]
                    set direction [expr {[$bterm getSigType] eq "SIGNAL" ? [$bterm getIoType] : [$bterm getSigType]}]
                }
            }
        }
    }
    if {$port eq ""} { error "no port on the bond pad of [$inst getName]" }

    # a signal pad must also be wired to its port
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        if {[lsearch -exact [lmap bterm [[$iterm getNet] getBTerms] { $bterm getName }] $port] < 0} {
            error "[$inst getName] is wired to [[$iterm getNet] getName], not to $port"
        }
    }
    puts $output "pad\t[$inst getName]\t$master\t$port\t$direction\t$x\t$y"
}
close $output
