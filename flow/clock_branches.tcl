# Clock branches ahead of the tree, sourced by cts.tcl.
#
# Every clk_core sink hangs below one branch cell at the same depth: a clock
# gate, or for the free-running flops and the SRAM clock pins a branch
# buffer of the gate's drive. The tree builder then sees one small top tree
# to the branch cells and one subtree below each, so gated and free sinks
# reach the same depth without delay chains. In run r18 the free sinks were
# delayed by chains of up to ten sg13g2_buf_2 to meet the gated ones.

set branch_buffer sg13g2_buf_1

proc branch_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc sta_pin_of {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins $name]
    if {[llength $pins] != 1} { error "no single pin $name" }
    return $pins
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]
set pad_iterm [[$block findInst u_pad_clk_core] findITerm p2c]
set root_net [$pad_iterm getNet]

# free branch
set free_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    lappend free_loads [sta_pin_of $iterm]
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
}
if {![llength $free_loads]} { error "no free-running sink on [$root_net getName]" }
set free_x [microns [expr {$sum_x / [llength $free_loads]}]]
set free_y [microns [expr {$sum_y / [llength $free_loads]}]]
insert_buffer -buffer_cell $branch_buffer -net [get_nets [$root_net getName]] -load_pins $free_loads \
    -location [list $free_x $free_y] -buffer_name clk_core_free_branch -net_name clk_core_free
puts [format "clock branches: free branch with %d sinks at (%.1f, %.1f)" [llength $free_loads] $free_x $free_y]

# spi_sck branches
# The falling-edge SPI flops are clocked through the inverter that synthesis
# put on spi_sck. The rising-edge flops get a branch buffer of their own, so
# that the pad drives two branch cells and the delay that balances the two
# edges can go in front of the rising branch alone.
set spi_net [[[$block findInst u_pad_spi_sck] findITerm p2c] getNet]
set rising_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$spi_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} continue
    lappend rising_loads [sta_pin_of $iterm]
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
}
if {![llength $rising_loads]} { error "no rising-edge sink on [$spi_net getName]" }
insert_buffer -buffer_cell $branch_buffer -net [get_nets [$spi_net getName]] -load_pins $rising_loads \
    -location [list [microns [expr {$sum_x / [llength $rising_loads]}]] [microns [expr {$sum_y / [llength $rising_loads]}]]] \
    -buffer_name spi_sck_rising_branch -net_name spi_sck_rising
puts "clock branches: spi_sck rising branch with [llength $rising_loads] sinks"

detailed_placement
