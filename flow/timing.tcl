source [file join [file dirname [info script]] common.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

# Object queries that find nothing stop the run, so a constraint can't
# silently lose its target.
foreach command {get_ports get_pins get_cells get_clocks get_nets} {
    rename $command loose_$command
    proc $command {args} [format {
        set found [loose_%1$s {*}$args]
        if {![llength $found]} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}

# Path exceptions are recorded so that each can be shown to cover a path.
set exceptions {}
foreach command {set_false_path set_max_delay} {
    rename $command plain_$command
    proc $command {args} [format {
        lappend ::exceptions [list %1$s $args [info script]]
        tailcall plain_%1$s {*}$args
    } $command]
}

if {[catch {source constraints/$mode.sdc} message]} { puts $::errorInfo; exit 1 }
estimate_parasitics -placement

set failures {}
set report $build_dir/timing_${stage}_$mode

# setup at the slow corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report.groups.rpt
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
puts [format "%s %s: WNS %.3f ns, TNS %.2f ns" $stage $mode $wns $tns]

# constraint completeness
check_setup -verbose > $report.check_setup.rpt
set lines [split [read [set handle [open $report.check_setup.rpt]]] "\n"]
close $handle
set section ""
foreach line $lines {
    if {[regexp {^Warning: .*(unconstrained|unclocked|no clock|multiple clocks|combinational loop|generated clock)} $line]} {
        lappend failures [string trim $line]
        set section ""
    } elseif {[regexp {^Warning: .*(input|output) ports? missing} $line -> direction]} {
        set section $direction
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> port]} {
        # A port without a delay must be constant or bounded by set_max_delay.
        set end [expr {$section eq "input" ? "-from" : "-to"}]
        set object [loose_get_ports $port]
        set bounded [llength [find_timing_paths $end $object -path_delay max]]
        set live [llength [find_timing_paths $end $object -path_delay max -unconstrained]]
        if {$live && !$bounded} {
            lappend failures "$port has neither a port delay nor a bound"
        }
    } else {
        set section ""
    }
}

foreach exception $exceptions {
    lassign $exception command arguments file
    set selection {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -to -through}} {
            lappend selection $word [lindex $arguments [incr index]]
        }
    }
    set paths [find_timing_paths {*}$selection -path_delay min_max -unconstrained]
    if {![llength $paths]} {
        set words [lmap word $arguments {
            lmap object $word {
                expr {[regexp {_p_Clock$} $object] ? [get_name $object] : [regexp {_p_} $object] ? [get_full_name $object] : $object}
            }
        }]
        lappend failures "$command $words in [file tail $file] covers no path"
    }
}

set handle [open $report.summary w]
puts $handle [format "wns %.3f\ntns %.2f" $wns $tns]
foreach failure $failures {
    puts $handle "fail $failure"
    puts "FAIL $mode: $failure"
}
close $handle
if {[llength $failures]} {
    exit 1
}
