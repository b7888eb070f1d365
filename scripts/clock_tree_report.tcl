# Arrivals are read without the OCV derate, so that insertion and skew are those of the tree itself.
# The slack search that follows fills in the arrivals at every pin.
unset_timing_derate
worst_slack -max

# The latest arrival at a pin of the rising source edge of each clock, in ns, as {clock time ...}.
proc rising_edge_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
        }
        $paths finish
    }
    return $found
}

# sinks: registers, latches and every clock pin of an SRAM (A_BIST_CLK counts as no register clock),
# but not clock gates
set sinks [all_registers -clock_pins]
foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || ![get_property $cell is_memory]} continue
    foreach pin [get_pins -of_objects $instance] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} { lappend sinks $pin }
    }
}
set sinks [lsort -unique $sinks]

# Partition clock pins have no arrival of their own. They are timed at the top-side driver of their
# net, which charges the wire to the pin to the partition, and for comparison at the first cell
# inside, which charges the wire beyond the pin to the top.
set reference {}
set entry {}
foreach copy $copies {
    set name [get_full_name $copy]
    set drivers {}
    set first {}
    set connected [[get_pins $name/$part_clock] connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_driver]} { lappend drivers $pin }
        if {[$pin is_leaf] && [$pin is_load] && [string first $name/ [get_full_name $pin]] == 0} {
            lappend first {*}[dict values [rising_edge_arrivals $pin]]
        }
    }
    $connected finish
    if {![llength $first]} { error "$name/$part_clock reaches no cell inside" }
    dict set entry $name [tcl::mathfunc::min {*}$first]
    if {[llength $drivers] != 1} { error "$name/$part_clock has [llength $drivers] drivers at the top" }
    set times [rising_edge_arrivals [lindex $drivers 0]]
    if {![dict size $times]} { error "no clock reaches $name/$part_clock" }
    set time [tcl::mathfunc::max {*}[dict values $times]]
    dict set reference $name $time
    record pin $name [get_full_name [lindex $drivers 0]] $time [dict get $entry $name]
}

# arrival at every sink
set stream [open [file join [file dirname $result_file] arrivals.tsv] w]
set unclocked {}
set constant 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set times [rising_edge_arrivals $pin]
    if {![dict size $times]} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr constant
        } else {
            lappend unclocked $name
        }
        continue
    }
    set time [tcl::mathfunc::max {*}[dict values $times]]
    set group top
    set inside ""
    set beyond ""
    foreach copy [dict keys $reference] {
        if {[string first $copy/ $name] == 0} {
            set group $copy
            set inside [expr {$time - [dict get $reference $copy]}]
            set beyond [expr {$time - [dict get $entry $copy]}]
        }
    }
    puts $stream [join [list $name $group [join [dict keys $times] ,] $time $inside $beyond] \t]
}
close $stream
record constant $constant
record unclocked [llength $unclocked] [join [lrange $unclocked 0 9] " "]
close $::results
