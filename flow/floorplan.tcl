source [file join [file dirname [info script]] common.tcl]

# libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
foreach lib [corner_libs slow] { read_liberty $lib }
read_verilog $build_dir/synth.v
link_design $top
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every flop becomes its muxed-D scan twin before placement, so the placer
# sees the final sizes. The scan enable reaches every SCE pin now, and SCD is
# stitched by location after global placement.
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet core_scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan enable net core_scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
foreach register [all_registers -cells] {
    set cell_name [get_property $register ref_name]
    if {[string match sg13g2_* $cell_name] && ![string match sg13g2_sdf* $cell_name] && ![string match sg13g2_slgcp* $cell_name]} {
        error "[get_full_name $register] ($cell_name) has no scan twin"
    }
}
puts "scan flops: $swapped"

# die and core
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The platform's tracks miss the cell pins, so Metal1 to Metal5 use the
# site width across and the Metal1 pin pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
# Each side lists its pads in placement order (west and east bottom to top,
# north and south left to right). A supply keyword takes the next pad of
# that kind on the side, found by its instance name.
set pad_order {
    west  {IOVSS sample_q1 sample_q0 VDD VSS clk_core VDD clk_sample sample_i1 sample_i0 IOVDD}
    east  {IOVSS rst_n irq VSS spi_miso VDD spi_sck VSS spi_mosi spi_cs_n IOVDD}
    north {IOVSS scan_in0 scan_in1 VDD scan_in2 scan_in3 VSS scan_en scan_in4 scan_in5 VDD scan_in6 scan_in7 IOVDD}
    south {IOVSS scan_out0 scan_out1 VSS scan_out2 scan_out3 VDD test_mode scan_out4 scan_out5 VSS scan_out6 scan_out7 IOVDD}
}
set side_letter {west w east e north n south s}

set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}

set placed {}
set side_pads {}
foreach {side order} $pad_order {
    set names {}
    foreach entry $order {
        if {[string is upper $entry]} {
            set pattern "^u_pad_[string tolower $entry]_[dict get $side_letter $side]\\d*$"
            set name ""
            foreach candidate [lsort [lsearch -all -inline -regexp $pads $pattern]] {
                if {$candidate ni $placed} {
                    set name $candidate
                    break
                }
            }
        } else {
            set name [lsearch -inline -exact $pads u_pad_$entry]
        }
        if {$name eq ""} {
            error "no pad for $entry on the $side side"
        }
        lappend placed $name
        lappend names $name
    }
    dict set side_pads $side $names
}
foreach name $pads {
    if {$name ni $placed} {
        error "$name has no place in the pad order"
    }
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

place_pads -row IO_WEST [dict get $side_pads west]
place_pads -row IO_EAST [dict get $side_pads east]
place_pads -row IO_NORTH [dict get $side_pads north]
place_pads -row IO_SOUTH [dict get $side_pads south]
place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
global_connect

# macros
# The five buffer SRAMs stack into a spine in the middle of the core. Each
# pair faces its pins across a channel (buf0 and buf1 across A, buf2 and
# buf3 across B), buf4 faces the table across C, and the backs of buf1 and
# buf2, and of buf3 and buf4, stand macro_gap apart. Pins sit on the bottom
# edge in R0 and on the top edge in MX.
#
# SRAMs never abut: where they did (run r10b), the kit's DRC decks read the
# two macros' edge shapes as one layout and found 2,576 Metal2 and 402 Metal1
# spacing errors (M2.b, M1.b) along the shared edges, and 520 NW.b1 errors
# where the NWells of buf1 and buf2, and of buf3 and buf4, met across the
# edge. The gap lies inside both macros' halos, so it holds no cell rows.
set macro_gap 5.0
proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grid [expr {round(0.005 * $dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set table [find_macro {u_table_ram\y}]
lassign [macro_size $table] table_width table_height
set buffer [find_macro {u_buf_ram0\y}]
lassign [macro_size $buffer] spine_width buffer_height
set spine_x [expr {$core_x0 + ($core_width - $spine_width) / 2}]

set table_y [expr {$core_y1 - $table_height}]
place_at $table $spine_x $table_y R0

# from the top of the spine down: channel C, buf4, buf3, channel B, buf2, buf1, channel A, buf0
set y [expr {$table_y - $channel_height}]
set channels {}
foreach {index orient below} {4 MX back 3 R0 channel 2 MX back 1 R0 channel 0 MX none} {
    set y [expr {$y - $buffer_height}]
    place_at [find_macro "u_buf_ram${index}\\y"] $spine_x $y $orient
    if {$below eq "channel"} {
        lappend channels [list [expr {$y - $channel_height}] $y]
        set y [expr {$y - $channel_height}]
    } elseif {$below eq "back"} {
        set y [expr {$y - $macro_gap}]
    }
}
lappend channels [list [expr {$table_y - $channel_height}] $table_y]
set spine_bottom $y

# Energy SRAMs sit in a row on the south edge, pins up towards the energy
# unit, macro_gap apart.
set energy_width [expr {2 * $macro_gap}]
foreach index {0 1 2} {
    lassign [macro_size [find_macro "u_energy_ram${index}\\y"]] width energy_height
    set energy_width [expr {$energy_width + $width}]
}
set x [expr {$core_x0 + ($core_width - $energy_width) / 2}]
foreach index {0 1 2} {
    set inst [find_macro "u_energy_ram${index}\\y"]
    place_at $inst $x $core_y0 MX
    set x [expr {$x + [lindex [macro_size $inst] 0] + $macro_gap}]
}

# rows, with a halo around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over channels A, B and C and their mouths keep the global
# placer's logic out of them. Every other net then reaches the SRAM pins
# through the mouths, and no net is left with pins in two channels and no
# path between them but over the macros (run r07). The SRAM pin registers
# are moved into the channels after global placement, and ties, antenna
# diodes, repair and hold buffers and the clock tree may use them too.
set spine_x1 [expr {$spine_x + $spine_width}]
foreach channel $channels {
    lassign $channel bottom top
    create_blockage -soft -region [list [expr {$spine_x - $mouth_depth}] $bottom [expr {$spine_x1 + $mouth_depth}] $top]
}

global_connect

# flops per clock domain, for the scan chain split
set handle [open $build_dir/floorplan_flops.txt w]
foreach clock {clk_core clk_sample clk_spi} {
    set rising [llength [all_registers -rise_clock $clock -edge_triggered]]
    set falling [llength [all_registers -fall_clock $clock -edge_triggered]]
    puts $handle [format "%-12s %6d rising %6d falling" $clock $rising $falling]
}
close $handle

report_design_area
write_db $build_dir/floorplan.odb
