source [file join [file dirname [info script]] .. flow common.tcl]

set clock_name clk_core
set insertion_limit 3.5
set skew_limit 0.6
set listed 5

proc give_up {message} {
    puts "error: $message"
    puts "clock_tree: not measured"
    exit 2
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set layout [setting ODB ""]
set constraints [setting SDC [file join [file dirname [info script]] .. constraints func.sdc]]
set parasitics [setting SPEF ""]
set slew_limit [setting SLEW_LIMIT ""]
foreach file [list $layout $constraints] {
    if {![file exists $file]} { give_up "$file not found (set ODB, and SDC for other than the func constraints)" }
}
if {$parasitics ne "" && ![file exists $parasitics]} { give_up "$parasitics not found" }

# slow corner views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

source $constraints
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
    read_spef $parasitics
    set source "parasitics from [file tail $parasitics]"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
}

# sinks: flop clock pins and SRAM clock pins
set clock [get_clocks $clock_name]
set sinks [all_registers -clock $clock_name -clock_pins]
if {![llength $sinks]} { give_up "no register is clocked by $clock_name" }
set sink_names [lmap pin $sinks { get_full_name $pin }]
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
        if {"[$inst getName]/A_CLK" ni $sink_names} { give_up "[$inst getName]/A_CLK is not clocked by $clock_name" }
        incr sram_pins
    }
}

# Arrivals are read per sink, because report_clock_skew misreports on this
# kit. A sink reached through an odd number of inversions rises with the
# falling source edge, so that edge's time is taken off.
set fall_time [expr {[lindex [$clock waveform] 1] * 1e9}]
set arrivals {}
foreach pin $sinks {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set report [sta::redirect_string_end]
    set insertion ""
    foreach line [split $report "\n"] {
        if {[regexp "^\\($clock_name (\\^|v)\\) r -?\[0-9.]+:(-?\[0-9.]+) f" $line -> edge latest]} {
            set edge_time [expr {$edge eq "^" ? 0.0 : $fall_time}]
            set insertion [expr {$latest - $edge_time}]
        }
    }
    if {$insertion eq ""} { give_up "no rising $clock_name arrival at [get_full_name $pin]" }
    lappend arrivals [list $insertion [get_full_name $pin] [get_property $pin slew_max]]
}

set failures 0
proc verdict {ok name detail} {
    set word [expr {$ok eq "info" ? "info" : $ok ? "ok" : "FAIL"}]
    puts [format "%-4s %-22s %s" $word $name $detail]
    if {$ok ne "info" && !$ok} { incr ::failures }
}

set by_arrival [lsort -real -index 0 $arrivals]
lassign [lindex $by_arrival end] latest latest_pin
lassign [lindex $by_arrival 0] earliest earliest_pin
set skew [expr {$latest - $earliest}]
puts "info $clock_name: [llength $sinks] sinks ([expr {[llength $sinks] - $sram_pins}] flops, $sram_pins SRAM clock pins), late arrivals at the slow corner with the constraints' derates, $source"
verdict [expr {$latest <= $insertion_limit}] "$clock_name insertion" \
    [format "%.3f ns, at most %.1f ns (earliest %.3f ns)" $latest $insertion_limit $earliest]
verdict [expr {$skew <= $skew_limit}] "$clock_name skew" [format "%.3f ns, at most %.1f ns" $skew $skew_limit]
foreach entry [lrange [lreverse $by_arrival] 0 [expr {$listed - 1}]] {
    puts [format "     late   %.3f ns  %s" {*}[lrange $entry 0 1]]
}
foreach entry [lrange $by_arrival 0 [expr {$listed - 1}]] {
    puts [format "     early  %.3f ns  %s" {*}[lrange $entry 0 1]]
}

# slew at the sinks and on every pin of the tree above them
set visited {}
set tree_pins {}
set frontier $sinks
while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $visited [get_full_name $net]]} continue
        dict set visited [get_full_name $net] 1
        foreach member [get_pins -quiet -of_objects $net] {
            lappend tree_pins $member
            if {[get_property $member direction] ne "output" || [$member is_top_level_port]} continue
            set inst [get_cells -of_objects $member]
            if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} continue
            set inputs [get_pins -quiet -of_objects $inst -filter "direction==input"]
            foreach input $inputs {
                if {[llength $inputs] == 1 || [get_property $input lib_pin_name] eq "CLK"} { lappend next $input }
            }
        }
    }
    set frontier $next
}
set sink_slew [lindex [lsort -real -index 2 $arrivals] end]
set tree_slew [list 0.0 ""]
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $tree_slew 0]} { set tree_slew [list $slew [get_full_name $pin]] }
}
set slew_ok [expr {$slew_limit eq "" ? "info" : [lindex $sink_slew 2] <= $slew_limit}]
set bound [expr {$slew_limit eq "" ? "no limit given" : "at most $slew_limit ns"}]
verdict $slew_ok "$clock_name sink slew" [format "%.3f ns, %s (%s)" [lindex $sink_slew 2] $bound [lindex $sink_slew 1]]
set slew_ok [expr {$slew_limit eq "" ? "info" : [lindex $tree_slew 0] <= $slew_limit}]
verdict $slew_ok "$clock_name tree slew" \
    [format "%.3f ns over %d pins, %s (%s)" [lindex $tree_slew 0] [llength $tree_pins] $bound [lindex $tree_slew 1]]

puts [expr {$failures ? "clock_tree: $failures failed" : "clock_tree: all passed"}]
exit [expr {$failures ? 1 : 0}]
