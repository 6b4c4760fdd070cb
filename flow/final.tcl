source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build_dir/eco4.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# hand-off database, DEF and netlist
global_connect
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef

# routed timing in the flow's constraints, both corners, with the
# capacitances scaled as sign-off scales them
set scale_spef [file join [file dirname [info script]] scale_spef.py]
exec python3 $scale_spef $build_dir/final.spef $build_dir/final_slow.spef 1.12
exec python3 $scale_spef $build_dir/final.spef $build_dir/final_fast.spef 0.88
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
