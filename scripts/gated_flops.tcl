source [file join [file dirname [info script]] .. flow common.tcl]

set minimum_share 90.0
set domains {clk_core clk_core clk_sample clk_sample spi_sck clk_spi}

proc give_up {message} {
    puts "error: $message"
    puts "gated_flops: not measured"
    exit 2
}

set layout [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set design_top [expr {[info exists ::env(TOP)] ? $::env(TOP) : $top}]
if {($layout eq "") == ($netlist eq "")} { give_up "set either ODB or NETLIST" }
foreach file [list $layout $netlist] {
    if {$file ne "" && ![file exists $file]} { give_up "$file not found" }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
if {$netlist ne ""} {
    read_verilog $netlist
    link_design $design_top
} else {
    read_db $layout
}

# Each clock net is traced up through buffers, inverters and input pads to a
# port, and a clock gate on the way marks it as gated.
proc trace {net} {
    set name [get_full_name $net]
    if {[dict exists $::traced $name]} { return [dict get $::traced $name] }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $drivers] + [llength $ports] != 1} {
        set result [list 0 "no single driver on $name"]
    } elseif {[llength $ports]} {
        set result [list 0 [get_full_name $ports]]
    } else {
        set inst [get_cells -of_objects $drivers]
        set cell [get_property $inst ref_name]
        set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
        if {[regexp {^sg13g2_s?lgcp_} $cell]} {
            set result [list 1 [lindex [trace_pin $inst CLK] 1]]
        } elseif {[string match sg13g2_IOPadIn $cell]} {
            set result [trace_pin $inst pad]
        } elseif {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
            set result [trace_pin $inst A]
        } else {
            set result [list 0 "a $cell output ([get_full_name $drivers])"]
        }
    }
    dict set ::traced $name $result
    return $result
}

proc trace_pin {inst pin_name} {
    set pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name==$pin_name"]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return [list 0 "nothing on [get_full_name $inst]/$pin_name"] }
    return [trace $net]
}

set traced {}
set flops 0
set untraced {}
set totals {}
set gated {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $inst ref_name]]} continue
    incr flops
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        lappend untraced "[get_full_name $pin] is not connected"
        continue
    }
    lassign [trace $net] behind_gate source
    if {![dict exists $domains $source]} {
        lappend untraced "[get_full_name $pin] comes from $source"
        continue
    }
    set domain [dict get $domains $source]
    dict incr totals $domain
    dict incr gated $domain $behind_gate
}
if {$flops == 0} { give_up "no flops found" }
if {[llength $untraced]} {
    foreach line [lrange $untraced 0 9] { puts "error: $line" }
    give_up "[llength $untraced] flop clocks do not lead to a clock port"
}

set gates [llength [get_cells -quiet -filter "ref_name=~sg13g2_*lgcp_*" *]]
set all_gated [tcl::mathop::+ {*}[dict values $gated]]
set share [expr {100.0 * $all_gated / $flops}]
puts "info $flops flops, $gates clock gates"
foreach domain [lsort [dict keys $totals]] {
    set count [dict get $totals $domain]
    puts [format "info %-18s %5.1f%% (%d of %d)" $domain [expr {100.0 * [dict get $gated $domain] / $count}] \
        [dict get $gated $domain] $count]
}
set ok [expr {$share >= $minimum_share}]
puts [format "%-4s %-18s %5.1f%% (%d of %d), at least %.0f%%" [expr {$ok ? "ok" : "FAIL"}] "gated flops" \
    $share $all_gated $flops $minimum_share]
puts [expr {$ok ? "gated_flops: passed" : "gated_flops: failed"}]
exit [expr {$ok ? 0 : 1}]
