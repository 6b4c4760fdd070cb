source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring in TopMetal1 and TopMetal2 is fed by the twelve core supply pads.
# Metal1 rails reach the vertical TopMetal1 straps through via stacks, and
# the horizontal TopMetal2 straps run over the whole core, SRAMs included.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
    -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Horizontal Metal5 straps cross the upright Metal4 supply pins and join the
# TopMetal1 straps above. VDD! reaches only the lower 38.8 um of a macro in
# R0 and VDDARRAY! starts 45.5 um up, so the straps are set per instance
# from its orientation: offsets below are from the pin edge of the macro.
set strap_width 3.0
set straps(191.34) {VDD 6 VSS 16 VDD 26 VSS 50 VDD 70 VSS 90 VDD 110 VSS 130 VDD 150 VSS 170}
set straps(64.36) {VDD 6 VSS 16 VDD 26 VSS 36 VDD 48 VSS 56}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach master_name $sram_masters {
    set master [[ord::get_db] findMaster $master_name]
    set height [format %.2f [expr {double([$master getHeight]) / $dbu}]]
    foreach orient $macro_orients {
        set grid ${master_name}_$orient
        define_pdn_grid -macro -name $grid -cells $master_name -orient $orient \
            -grid_over_boundary -voltage_domains CORE -halo 0
        foreach {net offset} $straps($height) {
            if {$orient eq "MX"} {
                set offset [expr {$height - $offset - $strap_width}]
            }
            add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -nets $net \
                -offset $offset -pitch $height -number_of_straps 1
        }
        add_pdn_connect -grid $grid -layers {Metal4 Metal5}
        add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
}

pdngen

# Every supply net must reach the pads in one piece. Only pads and macros
# are fixed yet, so the cells are checked again after placement.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}
write_db $build_dir/pdn.odb
