source [file join [file dirname [info script]] .. flow common.tcl]

proc give_up {message} {
    puts "error: $message"
    puts "utilization: not measured"
    exit 2
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    give_up "set ODB to a layout database or DEF"
}
set limit [expr {[info exists ::env(MAX_UTILIZATION)] ? $::env(MAX_UTILIZATION) : ""}]
if {$limit ne "" && ![string is double -strict $limit]} {
    give_up "MAX_UTILIZATION must be a percentage"
}

if {[file extension $::env(ODB)] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $pad_lefs { read_lef $lef }
    foreach lef [macro_lefs] { read_lef $lef }
    read_def $::env(ODB)
} else {
    read_db $::env(ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    give_up "the database has no core area"
}

# standard cells and SRAMs; pads, bond pads, fill and decap are left out
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
              && ![regexp {fill|decap|tap} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {$cell_count == 0} {
    give_up "no standard cells in the core"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.2f%% of the %.4g mm2 core (%d standard cells %.4g mm2, %d SRAMs %.4g mm2), target %.0f%%" \
    $utilization [expr {$core_area / 1e6}] $cell_count [expr {$cell_area / 1e6}] \
    $macro_count [expr {$macro_area / 1e6}] [expr {100 * $target_utilization}]]
if {$limit eq ""} {
    puts "ok   utilization  $detail"
    exit 0
}
if {$utilization > $limit} {
    puts "FAIL utilization  $detail, above the $limit% limit"
    exit 1
}
puts "ok   utilization  $detail, limit $limit%"
