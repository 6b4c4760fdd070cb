# Clock tree work after clock_tree_synthesis, sourced by cts.tcl.

# the latest arrival at a clock pin from one source edge, counted from that edge
proc clock_arrival {pin clock_name {edge "^"}} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene slow -digits 4 $pin} message]
    set report [sta::redirect_string_end]
    if {$failed} { error "report_arrival [get_full_name $pin]: $message" }
    set edge_time 0.0
    if {$edge eq "v"} {
        set edge_time [expr {[lindex [[get_clocks $clock_name] waveform] 1] * 1e9}]
    }
    set pattern [expr {$edge eq "v" ? "v" : "\\^"}]
    set latest ""
    foreach line [split $report "\n"] {
        if {[regexp "^\\($clock_name $pattern\\) r -?\[0-9.]+:(-?\[0-9.]+) f" $line -> value]} {
            set latest [expr {$value - $edge_time}]
        }
    }
    if {$latest eq ""} {
        error "no $clock_name arrival at [get_full_name $pin]"
    }
    return $latest
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins $name]
    if {[llength $pins] != 1} { error "no single pin $name" }
    return $pins
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clk_core trunk
# A buffer beside the pad drives the top tree, since the pad's own output is
# weak and the branch cells lie up to 1.5 mm away.
set pad_iterm [[$block findInst u_pad_clk_core] findITerm p2c]
lassign [$pad_iterm getAvgXY] ok pad_x pad_y
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$pad_iterm getNet] getName]] \
    -location [list [expr {$core_margin + 15.0}] [expr {double($pad_y) / $dbu}]] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk_net

# branch drivers
# Each branch cell gets a strong buffer beside it, which drives the wire to
# its subtree's root. In run r18 the replay gate drove 182 fF of wire at
# 1.15 ns of slew, which cost 1.3 ns of insertion. The tree builder skips a
# net that already has a buffer, so the drivers come after the tree.
# the falling spi_sck branch cell: the inverter above the falling flops
set spi_inverter ""
set net [[sta::sta_to_db_pin [lindex [all_registers -fall_clock clk_spi -clock_pins] 0]] getNet]
for {set depth 0} {$depth < 16 && $spi_inverter eq ""} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} break
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
        set spi_inverter $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$spi_inverter eq ""} { error "no inverter above the falling-edge SPI flops" }

set drivers 0
set branch_drivers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master_name]} {
        set output [$inst findITerm GCLK]
    } elseif {[regexp {^(clk_core_free_branch|spi_sck_rising_branch)[0-9]*$} [$inst getName]]} {
        set output [$inst findITerm X]
    } elseif {$inst eq $spi_inverter} {
        # the falling spi_sck branch
        $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
        set output [$inst findITerm Y]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "[$inst getName]_driver" -net_name "[$net getName]_driven"
    dict set branch_drivers [$inst getName] [[lindex [load_iterms [$output getNet]] 0] getInst]
    incr drivers
}
puts "clock branch drivers: $drivers"

# fanout
# The tree builder gives the first level of a tree up to 16 loads. Such a
# net is split into groups of at most clock_fanout_limit loads by position,
# each behind a buffer of its own, which adds one level to all its loads.
set split_nets 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [load_iterms $net]
    if {[llength $loads] <= $clock_fanout_limit} continue
    set positioned {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend positioned [list $iterm $x $y]
    }
    set groups [expr {int(ceil(double([llength $loads]) / $clock_fanout_limit))}]
    set positioned [lsort -integer -index 1 $positioned]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $positioned [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {![llength $members]} continue
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach member $members {
            lassign $member iterm x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [sta_pin $iterm]
        }
        set count [llength $members]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
            -buffer_name "[$inst getName]_split$group" -net_name "[$net getName]_split$group"
    }
    incr split_nets
}
puts "clock fanout: $split_nets nets split to at most $clock_fanout_limit loads"
estimate_parasitics -placement

# spi_sck edges
# The pad output falls 1.3 ns after its pad at the slow corner but rises
# after 0.15 ns, and the falling flops see an inverter too. Delay cells go
# in front of the rising branch buffer, one at a time, until its median
# sink arrival is within half a cell of the falling branch's.
set rising_pins [all_registers -rise_clock clk_spi -clock_pins]
set falling_pins [all_registers -fall_clock clk_spi -clock_pins]
set branch_input ""
foreach inst [$block getInsts] {
    if {[regexp {^spi_sck_rising_branch[0-9]*$} [$inst getName]]} {
        set branch_input [get_pins "[$inst getName]/A"]
        lassign [$inst getLocation] branch_x branch_y
    }
}
if {$branch_input eq ""} { error "no spi_sck rising branch buffer" }
set count 0
while {1} {
    set rising [median [lmap pin $rising_pins { clock_arrival $pin clk_spi }]]
    set falling [median [lmap pin $falling_pins { clock_arrival $pin clk_spi v }]]
    puts [format "spi_sck edges: %d delay cells, rising branch %.3f ns, falling branch %.3f ns" $count $rising $falling]
    if {$count > 0} { set cell_delay [expr {($rising - $first_rising) / $count}] }
    if {$count == 0} {
        set first_rising $rising
        set cell_delay 1.0
    }
    if {$falling - $rising < $cell_delay / 2 || $count >= 4} break
    set input_net [[sta::sta_to_db_pin $branch_input] getNet]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$input_net getName]] -load_pins $branch_input \
        -location [list [expr {double($branch_x) / $dbu}] [expr {double($branch_y) / $dbu}]] \
        -buffer_name spi_sck_rising_delay$count -net_name spi_sck_delayed$count
    set delay_cell [output_driver [[sta::sta_to_db_pin $branch_input] getNet]]
    set branch_input [get_pins "[$delay_cell getName]/A"]
    incr count
    estimate_parasitics -placement
}

# clk_core branches
# Each branch's median sink arrival is brought up to the latest branch's by
# the choice of its one driver, tried from sg13g2_buf_16 through weaker
# buffers to the delay cells, keeping the slowest that does not pass the
# target. Small branches have fewer tree levels than the scheduler's or the
# energy unit's, and this takes up the difference without a chain.
proc branch_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} { return "SRAM [[$iterm getInst] getName]" }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [output_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [regexp {^clk_core_free_branch[0-9]*$} [$driver getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set branches {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    dict lappend branches [branch_of $pin] $pin
}
set samples {}
dict for {branch pins} $branches {
    set step [expr {max(1, [llength $pins] / 15)}]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} { lappend sample [lindex $pins $i] }
    dict set samples $branch $sample
}
proc branch_median {branch} {
    return [median [lmap pin [dict get $::samples $branch] { clock_arrival $pin clk_core }]]
}

set target 0.0
dict for {branch sample} $samples {
    set arrival [branch_median $branch]
    dict set before $branch $arrival
    if {![string match "SRAM *" $branch]} { set target [expr {max($target, $arrival)}] }
}
puts [format "clock branches: target %.3f ns, the latest branch median" $target]

set driver_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
dict for {branch sample} $samples {
    if {[string match "SRAM *" $branch] || $branch eq ""} continue
    if {![dict exists $branch_drivers $branch]} { error "branch $branch has no driver" }
    set driver [dict get $branch_drivers $branch]
    set chosen sg13g2_buf_16
    foreach cell $driver_cells {
        $driver swapMaster [[ord::get_db] findMaster $cell]
        if {[branch_median $branch] > $target + 0.05} break
        set chosen $cell
    }
    $driver swapMaster [[ord::get_db] findMaster $chosen]
}
estimate_parasitics -placement
dict for {branch sample} $samples {
    set cell [expr {[dict exists $branch_drivers $branch] ? [[[dict get $branch_drivers $branch] getMaster] getName] : ""}]
    puts [format "clock branch %-58s %5d sinks %.3f -> %.3f ns %s" $branch \
        [llength [dict get $branches $branch]] [dict get $before $branch] [branch_median $branch] $cell]
}
