# Writes a copy of the placed database in which chain 3 is cut after its
# tenth flop, so that check_floorplan must fail on the chains:
#   openroad -no_init -exit tests/cases/check_floorplan_broken_chain.tcl
#   ODB=build/cases/broken_chain.odb openroad -no_init -exit scripts/check_floorplan.tcl
source flow/common.tcl
read_db $build_dir/placed.odb
set block [ord::get_db_block]

set net [[[$block findInst u_pad_scan_in3] findITerm p2c] getNet]
for {set link 0} {$link < 10} {incr link} {
    set flop ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
    }
    set net [[$flop findITerm Q] getNet]
}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

file mkdir build/cases
write_db build/cases/broken_chain.odb
