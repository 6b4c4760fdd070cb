set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set top kladno_chip

# kit views
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_io

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]

set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# SRAM views come from the PDK. The platform's copies lack the 512x32, and
# their Liberty gives DOUT a max_capacitance of 6.4e-14 pF, which stops repair.
proc sram_view {master folder suffix} {
    foreach root [list $::sram_dir $::platform_dir] {
        set path $root/$folder/$master$suffix
        if {[file exists $path]} { return $path }
    }
    error "no $folder view of $master"
}

set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set pad_corner(slow) slow_1p08V_3p0V_125C
set pad_corner(typ) typ_1p2V_3p3V_25C
set pad_corner(fast) fast_1p32V_3p6V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

proc corner_libs {corner} {
    set libs [list $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib]
    lappend libs $::io_dir/lib/sg13g2_io_$::pad_corner($corner).lib
    foreach master $::sram_masters {
        lappend libs [sram_view $master lib _$::sram_corner($corner).lib]
    }
    return $libs
}

proc macro_lefs {} {
    set lefs {}
    foreach master $::sram_masters { lappend lefs [sram_view $master lef .lef] }
    return $lefs
}

# outline
# The outline is frozen at a core of 4,556 sites by 579 rows (2,186.88 x
# 2,188.62 um), sized at 52% utilization from the routed cell area of run
# r10, clock tree, repair and hold cells included.
set target_utilization 0.52
set site_width 0.48
set row_height 3.78
set core_width [expr {4556 * $site_width}]
set core_height [expr {579 * $row_height}]

# Seal ring, bond pad and pad cell stack up from the die edge, then a gap
# holds the core ring. The core corner sits on a common multiple of the site
# width and the row height.
set sealring_offset 70.0
set bondpad_size 70.0
set pad_depth 180.0
set ring_space 35.0
set io_offset [expr {$sealring_offset + $bondpad_size}]
set core_margin [expr {ceil(($io_offset + $pad_depth + $ring_space) / 30.24) * 30.24}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# floorplan rules
set channel_height 100.0
set macro_halo 10.0
# The mouths' keep-out leaves room for the pin registers' outputs to leave
# the channels (grt.tcl).
set mouth_depth 80.0
set macro_orients {R0 MX}
set signal_layers {Metal2 Metal5}
set supply_layers {Metal1 TopMetal2}

set cell_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
}
