lassign $argv source_file output_file option
set skip_board [expr {$option eq "-no_board"}]

proc inline {file depth} {
    global skip_board
    if {$depth > 8} { error "sources nest too deep at $file" }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+(.+?)\s*$} $line -> argument]} {
            # the sources name each other relative to their own file
            info script $file
            set target [subst $argument]
            append text "# from [file tail $target]\n"
            append text [inline $target [expr {$depth + 1}]]
            append text "# end of [file tail $target]\n"
        } elseif {$skip_board && [regexp {^\s*(set_input_transition|set_load|set_driving_cell)\s} $line]} {
            append text "# left out for the timing model: $line\n"
        } else {
            append text "$line\n"
        }
    }
    return $text
}

set body [inline $source_file 0]
set handle [open $output_file w]
puts $handle "# [file rootname [file tail $source_file]] mode, resolved from [file tail $source_file]"
puts $handle "# the routed layout has its clock tree, so clocks are propagated"
puts $handle "set ::clock_tree_built 1\n"
puts -nonewline $handle $body
close $handle
