source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(CORNER)
set lines [list "spi timing at the pins, $corner corner: [file tail $::env(NETLIST)],\
[file tail $::env(SPEF)], [file tail $::env(SDC)]"]
set failed 0

proc finish {} {
    global lines failed
    lappend lines [expr {$failed ? "SPI TIMING FAIL" : "SPI TIMING PASS"}]
    set handle [open $::env(REPORT) w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    exit $failed
}

proc fail {message} {
    global lines failed
    lappend lines "FAIL $message"
    set failed 1
}

# worst of the path ends that find_timing_paths returns, one per path group
proc worst_end {what args} {
    set worst ""
    foreach end [find_timing_paths {*}$args] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} { error "slack '$slack' $what" }
        if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { error "no path $what" }
    return $worst
}

proc judge {name end text} {
    global lines failed
    set slack [get_property $end slack]
    set verdict ok
    if {$slack < 0} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "%-4s %-18s slack %7.2f ns, %s" $verdict $name $slack $text]
}

# design
if {[catch {
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_verilog $::env(NETLIST)
    link_design $top
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
} message]} {
    fail "cannot load the design: $message"
    finish
}

# inputs sampled on the SCK rise
foreach port {spi_mosi spi_cs_n} {
    foreach delay {max min} {
        if {[catch {
            set end [worst_end "from $port" -from [get_ports $port] -to [get_clocks clk_spi] -path_delay $delay]
            set role [$end check_role]
            judge "$port $role" $end "at [get_full_name [get_property $end endpoint]]"
        } message]} {
            fail "$port $delay: $message"
        }
    }
}

# spi_miso launched on the SCK fall
# The valid time counts from the fall at the spi_sck pin, so it holds the clock
# pad and tree as well as the output pad at the constrained load.
if {[catch {
    set end [worst_end "to spi_miso" -fall_from [get_clocks clk_spi] -to [get_ports spi_miso] -path_delay max]
    set fall [sta::time_sta_ui [lindex [[lindex [get_clocks clk_spi] 0] waveform] 1]]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set valid [expr {$arrival - $fall}]
    if {$valid <= 0} { error "arrival $arrival ns is not after the fall at $fall ns" }
    judge "spi_miso setup" $end [format "valid %.2f ns after the SCK fall, from %s" \
        $valid [get_full_name [get_property $end startpoint]]]
} message]} {
    fail "spi_miso from the SCK fall: $message"
}

# status bit from clk_core
if {[catch {
    set end [worst_end "to spi_miso" -from [get_clocks clk_core] -to [get_ports spi_miso] -path_delay max]
    if {![$end is_path_delay]} { error "the path is not bounded by a max delay" }
    judge "status spi_miso" $end "max delay from [get_full_name [get_property $end startpoint]]"
} message]} {
    fail "clk_core to spi_miso: $message"
}

# spi_cs_n to the status bit on spi_miso, and to the ready synchronizer in
# clk_core, each bounded by a max delay
foreach {name to} {
    "cs_n to spi_miso" {get_ports spi_miso}
    "cs_n to clk_core" {get_clocks clk_core}
} {
    if {[catch {
        set end [worst_end "from spi_cs_n $name" -from [get_ports spi_cs_n] -to [eval $to] -path_delay max]
        if {![$end is_path_delay]} { error "the path is not bounded by a max delay" }
        judge $name $end "max delay to [get_full_name [get_property $end endpoint]]"
    } message]} {
        fail "spi_cs_n $name: $message"
    }
}

finish
