# Writes a copy of the placed database without the soft blockage over
# channel B, so that check_floorplan must fail on the keep-outs:
#   openroad -no_init -exit tests/cases/check_floorplan_open_channel.tcl
#   ODB=build/cases/open_channel.odb openroad -no_init -exit scripts/check_floorplan.tcl
source flow/common.tcl
read_db $build_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channel B lies between buf2 (MX) and buf3 (R0)
set buf2 ""
foreach inst [$block getInsts] {
    if {[string match *u_buf_ram2.u_macro [$inst getName]]} { set buf2 $inst }
}
set channel_bottom [[$buf2 getBBox] yMax]
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] == $channel_bottom} {
        odb::dbBlockage_destroy $blockage
    }
}

file mkdir build/cases
write_db build/cases/open_channel.odb
