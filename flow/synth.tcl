yosys -import
source [file join [file dirname [info script]] common.tcl]
file mkdir $build_dir

set cell_lib [lindex [corner_libs slow] 0]
# Delay cells are kept for hold repair and never serve as logic.
set dont_use {}
foreach pattern [concat $cell_dont_use sg13g2_dlygate*] { lappend dont_use -dont_use $pattern }

# kit cells, pads and SRAMs as black boxes
foreach lib [corner_libs slow] {
    read_liberty -lib -ignore_miss_func $lib
}

# design
foreach file [lsort [glob rtl/*.v]] {
    read_verilog -defer -sv $file
}
hierarchy -check -top $top
yosys proc

# Synchronizer stages and any register declared (* keep *) stay separate flops.
# Without this opt_merge folds equal registers, such as the per-lane input
# registers of the replay fanout or two synchronizers of one signal.
setattr -set keep 1 sync_2ff/t:\$*dff* reset_sync/t:\$*dff*
# The SRAM collars' background, expected and compare registers are equal in
# all nine collars. Merged, one flop drove the BIST data pins of every SRAM
# from the table on the north edge to the energy row on the south edge,
# through 24 fanout buffers in series (setup -1.93 ns at global route, run
# r13); each collar keeps its own, beside its SRAM. The collar is elaborated
# once for each width, as $paramod\mbist_collar\WIDTH=..., hence the pattern.
setattr -set keep 1 *mbist_collar*/t:\$*dff*
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

design -save elaborated

# flat netlist
# carry chains as Kogge-Stone lookahead
set adder_map [list -extra-map $platform_dir/../common/lcu_kogge_stone.v]
synth -top $top -flatten {*}$adder_map

# Flops take the names of the registers they drive. This runs before the
# purge, which would leave a synchronizer's second stage with the name of the
# parent's wire instead of <instance>.sync_stage2.
yosys rename -wire t:\$_*DFF*
opt -purge
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# Map for delay, then size. The target leaves about 1.7 ns of the clk_core
# period for clock-to-output, setup, uncertainty and wires. ABC's buffering is
# left out: it doubled the cell count here, and placement buffers the wires
# it can see.
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"
setundef -zero
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D 7000 -script $abc_script
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $build_dir/synth_check.txt check
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# scan readiness: every flop must have a scan twin in the library
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set handle [open $build_dir/synth_flops.txt w]
foreach {plain twin} $scan_twin {
    regexp {(\d+) objects} [tee -q -s result.string select -count t:$plain] -> count
    puts $handle [format "%-20s %6d  scan twin %s" $plain $count $twin]
}
close $handle
regexp {(\d+) objects} [tee -q -s result.string select -count t:sg13g2_dlh* t:sg13g2_dll* t:sg13g2_sdfbbp*] -> other
if {$other > 0} {
    error "$other storage cells have no scan twin"
}

# cells per unit, from a second mapping of the same source that keeps each
# unit whole and flattens the wrappers into it
design -load elaborated
setattr -mod -set keep_hierarchy 1 *sample_capture* *sample_buffer* *lane_bank* =lane \
    *energy_unit* *scheduler* clock_update spi_slave reg_file mbist
synth -top $top -flatten {*}$adder_map
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D 7000 -script $abc_script
opt_clean -purge
tee -q -o $build_dir/synth_units_stat.txt stat -liberty $cell_lib -top $top

set handle [open $build_dir/synth_units.txt w]
puts $handle [format "%-16s %9s %8s %8s" unit instances cells total]
set sum 0
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    regexp {(\d+) objects} [tee -q -s result.string select -count "$module/t:sg13g2_*"] -> count
    regexp {(\d+) objects} [tee -q -s result.string select -count "$module/t:sg13g2_IOPad*"] -> pads
    set count [expr {$count - $pads}]
    regexp {(\d+) objects} [tee -q -s result.string select -count "*/t:$module"] -> instances
    set unit [lindex [split [string map {\\ " "} $module] " "] end-1]
    if {$module eq $top} {
        set unit "top and core"
        set instances 1
    } elseif {![string match {$paramod*} $module]} {
        set unit $module
    }
    puts $handle [format "%-16s %9d %8d %8d" $unit $instances $count [expr {$instances * $count}]]
    incr sum [expr {$instances * $count}]
}
puts $handle [format "%-16s %9s %8s %8d" total "" "" $sum]
close $handle
