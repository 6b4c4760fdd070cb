source [file join [file dirname [info script]] common.tcl]

# Extraction of the routed layout for the ECO stage, in a session of its own:
# extract_parasitics drops the router's patches from the database it runs
# on, and a layout written after it broke the minimum area rule in 19,000
# places (run r10), so the ECO reads the routed database untouched.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $pad_lefs { read_lef $lef }
foreach lef [macro_lefs] { read_lef $lef }
read_db $build_dir/$::env(ECO_FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$::env(ECO_NAME)_input.spef
