proc record {args} {
    puts $::results [join $args \t]
    flush $::results
}

set ::results [open $result_file w]

# libraries and netlists
foreach library $liberty { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design $top
if {![sta::network_is_linked]} { error "$top did not link" }

# A cell that no library or netlist defines is linked as a black box, with no timing through it.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
record unlinked [llength $unlinked] [join [lrange $unlinked 0 9] " "]

# parasitics, the top's first and then one copy of the partition's for each instance
set copies [get_cells -quiet -filter "ref_name == $part_cell" *]
record copies [llength $copies] [join [lsort [lmap copy $copies { get_full_name $copy }]] " "]
read_spef $top_spef
foreach copy $copies { read_spef -path [get_full_name $copy] $part_spef }

set annotation [file join [file dirname $result_file] annotation.rpt]
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set stream [open $annotation]
set text [read $stream]
close $stream
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $text -> count]} { error "no $kind count in $annotation" }
}

# A driver without loads (an unused input, a tree's dummy load) needs no parasitics.
proc has_loads {name} {
    set pin [[sta::top_instance] find_pin $name]
    if {$pin eq "NULL"} { set pin [get_pins -quiet $name] }
    if {$pin eq ""} { return 1 }
    set connected [$pin connected_pin_iterator]
    set loads 0
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port] && [sta::pin_direction $other] eq "output"} { incr loads }
    }
    $connected finish
    return $loads
}
set missing {}
set unloaded 0
regexp {Found \d+ unannotated drivers.\n((?: \S+\n)*)} $text -> names
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[has_loads $name]} { lappend missing $name } else { incr unloaded }
}
regexp {Found \d+ partially unannotated drivers.\n((?: +\S+\n)*)} $text -> lines
foreach line [split $lines \n] {
    if {[regexp {^ (\S+)$} $line -> name]} { lappend missing $name }
}
record unannotated [llength $missing] [join [lrange $missing 0 9] " "]
record unloaded $unloaded

# constraints, with every clock propagated through its tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
