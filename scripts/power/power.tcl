source [file join [file dirname [info script]] .. .. flow common.tcl]

set libraries [corner_libs slow]
foreach library $libraries {
    read_liberty $library
}
set cell_library [file rootname [file tail [lindex $libraries 0]]]
foreach cell [get_lib_cells $cell_library/*] {
    set standard_cell([get_name $cell]) 1
}
foreach cell [get_lib_cells */*] {
    if {![info exists standard_cell([get_name $cell])]} {
        set other_cell([get_name $cell]) 1
    }
}

read_verilog $::env(POWER_NETLIST)
link_design kladno_chip
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}
read_sdc $::env(POWER_SDC)

# OpenSTA gives every clock-network pin it does not reach from a clock gate
# the full rate of its clock, whatever the simulation says, so the clocks are
# removed once the constraints are read. Slews on clock nets then come from
# the cells and parasitics, as they do for a propagated clock.
delete_clock [all_clocks]

# Activity is propagated only forward from inputs and flops, and a macro
# output is neither, so logic fed only by SRAM data would keep no activity.
# Cutting the macro outputs makes those nets start points that take their
# simulated activity. The net power of a macro output belongs to the macro.
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            disconnect_pin $net $pin
        }
    }
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# every instance needs a Liberty model unless it is metal only
set passive {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set standard_instances {}
set unmodelled 0
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[info exists standard_cell($master)]} {
        lappend standard_instances $instance
    } elseif {![info exists other_cell($master)]} {
        set known 0
        foreach pattern $passive {
            if {[string match $pattern $master]} {
                set known 1
            }
        }
        if {!$known} {
            puts "POWER unmodelled [get_full_name $instance] $master"
            incr unmodelled
        }
    }
}

# every standard-cell pin must carry simulated activity
set annotated 0
set missing 0
foreach instance $standard_instances {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "internal"} {
            continue
        }
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "saif" || $origin eq "constant"} {
            incr annotated
        } else {
            if {$missing < 5} {
                puts "POWER unannotated [get_full_name $pin] $origin"
            }
            incr missing
        }
    }
}

set scene [sta::cmd_scene]
set internal 0.0
set switching 0.0
set leakage 0.0
foreach instance $standard_instances {
    lassign [sta::instance_power $instance $scene] instance_internal instance_switching instance_leakage
    set internal [expr {$internal + $instance_internal}]
    set switching [expr {$switching + $instance_switching}]
    set leakage [expr {$leakage + $instance_leakage}]
}

report_power > $::env(POWER_REPORT)

# power of each instance, for the breakdown by unit and clock-tree part
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set listing [open $::env(POWER_INSTANCES) w]
    foreach instance [get_cells *] {
        set master [get_property $instance ref_name]
        if {[info exists standard_cell($master)]} {
            set kind standard
        } elseif {[info exists other_cell($master)]} {
            set kind other
        } else {
            continue
        }
        lassign [sta::instance_power $instance $scene] instance_internal instance_switching instance_leakage
        if {$instance_internal == 0.0 && $instance_switching == 0.0 && $instance_leakage == 0.0} {
            continue
        }
        puts $listing "$kind [get_full_name $instance] $master $instance_internal $instance_switching $instance_leakage"
    }
    close $listing
    puts "POWER instances written"
}

puts "POWER cells [llength $standard_instances] pins $annotated unannotated $missing unmodelled $unmodelled"
puts "POWER internal_w $internal switching_w $switching leakage_w $leakage"
puts "POWER standard_cell_w [expr {$internal + $switching + $leakage}]"
