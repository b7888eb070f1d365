set corners {slow fast}
set groups {
    "``in_*`` ports" {in_*}
    "``out_*`` ports" {out_*}
    "``axi_*`` ports" {axi_*}
    "resets, ``wsp_*``, ``scan_*`` and ``ctrl_phase`` ports" {rst_n ctrl_rst_n wsp_* scan_in* scan_out* ctrl_phase}
}

if {![info exists ::env(PORT_CLOCK_CORNER)]} {
    # One session a corner, since the generated control clock's latency mixes corners when several
    # are loaded.
    set means {}
    foreach corner $corners {
        set ::env(PORT_CLOCK_CORNER) $corner
        foreach line [split [exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1] \n] {
            if {![string match "arrival *" $line]} continue
            lassign $line - label clock time
            dict set means [list $label $clock] $corner $time
        }
    }

    # list-table rows: ports, clock, then one column per corner
    dict for {key times} $means {
        lassign $key label clock
        puts "   * - $label"
        puts "     - ``$clock``"
        foreach corner $corners {
            if {![dict exists $times $corner]} { error "$label on $clock has no figure at the $corner corner" }
            puts "     - [format %.2f [dict get $times $corner]]"
        }
    }
    exit
}

# one corner
set corner $::env(PORT_CLOCK_CORNER)
read_db $::env(PORT_CLOCK_ODB)
foreach lib $::env(PORT_CLOCK_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(PORT_CLOCK_[string toupper $corner]_SPEF)]} {
    read_spef $::env(PORT_CLOCK_[string toupper $corner]_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(PORT_CLOCK_SDC)
set_propagated_clock [all_clocks]

# Midway between the early and the late arrival of the rising edge, as the port delays count it.
proc rising_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge [[sta::find_clock $clock] time rise]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $edge]}]
            }
        }
        $paths finish
    }
    if {![llength $times]} { return "" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

# port registers: where paths from an input end, and where paths to an output start
foreach {label patterns} $groups {
    set registers {}
    foreach direction {from to} {
        set selected [get_ports -quiet -filter "direction == [expr {$direction eq "from" ? "input" : "output"}]" $patterns]
        if {![llength $selected]} continue
        foreach end [find_timing_paths -$direction $selected -path_delay max -group_path_count 10000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set path [$end path]
            if {$direction eq "to"} { set path [$path start_path] }
            set instance [get_full_name [[$path pin] instance]]
            if {[dict exists $clock_pins $instance]} { dict set registers $instance [dict get $clock_pins $instance] }
        }
    }

    set sums {}
    dict for {instance pin} $registers {
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            set time [rising_arrival $pin $name]
            if {$time ne ""} { dict lappend sums $name $time }
        }
    }
    dict for {clock times} $sums {
        puts [list arrival $label $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
}

# the reference that every port delay of the clock counts from
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [list arrival "every register of the clock" $name [mean_clock_arrival $name]]
}
