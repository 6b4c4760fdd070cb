source [file join [file dirname [info script]] .. .. flow common.tcl]

set kind $::env(KIND)
set view $::env(VIEW)

proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::pad_lefs { read_lef $lef }
    foreach lef [macro_lefs] { read_lef $lef }
}

proc read_netlist {netlist corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_verilog $netlist
    link_design $::top
}

proc report_ports {} {
    foreach port [get_ports *] {
        puts "VIEW port [get_full_name $port] [get_property $port direction]"
    }
}

if {[catch {
    switch $kind {
        lef {
            read_lef $tech_lef
            read_lef $view
            set master [[ord::get_db] findMaster $top]
            if {$master eq "NULL"} { error "no macro $top in $view" }
            set micron [[ord::get_db_tech] getDbUnitsPerMicron]
            puts "VIEW size [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]"
            foreach pin [$master getMTerms] {
                puts "VIEW pin [$pin getName] [$pin getIoType] [$pin getSigType] [llength [$pin getMPins]]"
            }
            set layers {}
            foreach box [$master getObstructions] { dict incr layers [[$box getTechLayer] getName] }
            puts "VIEW obstructions [dict keys $layers]"
        }
        liberty {
            read_liberty $view
            set cell [get_lib_cells -quiet */$top]
            if {[llength $cell] != 1} { error "no single cell $top in $view" }
            puts "VIEW library [lindex [split [get_full_name $cell] /] 0]"
            foreach pin [get_lib_pins -of_objects $cell] {
                puts "VIEW port [get_name $pin] [get_property $pin direction]"
            }
            puts "VIEW arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]"
        }
        netlist {
            read_kit_lefs
            read_netlist $view slow
            set block [ord::get_db_block]
            puts "VIEW instances [llength [$block getInsts]] nets [llength [$block getNets]]"
            report_ports
        }
        spef {
            read_netlist $::env(NETLIST) $::env(CORNER)
            read_spef $view
            report_parasitic_annotation -report_unannotated
        }
        sdc {
            read_kit_lefs
            read_netlist $::env(NETLIST) slow
            read_sdc $view
            foreach clock [all_clocks] {
                puts "VIEW clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]"
            }
        }
        default { error "unknown view kind $kind" }
    }
} message]} {
    puts "VIEW error $message"
    exit 1
}
puts "VIEW read"
