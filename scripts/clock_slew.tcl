worst_slack -max

# every pin of every clock network, from the clock's sources through wires and cells to the
# register and SRAM clock pins
set waiting {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend waiting $source }
}
set seen [dict create]
while {[llength $waiting]} {
    set pin [lindex $waiting end]
    set waiting [lreplace $waiting end end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name $pin
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational}} { lappend waiting [$edge to_pin] }
        }
        $edges finish
    }
}

set stream [open [file join [file dirname $result_file] clock_slews.tsv] w]
set over {}
set worst 0.0
set worst_pin ""
dict for {name pin} $seen {
    if {![$pin is_leaf]} continue
    set slew [get_property $pin slew_max]
    puts $stream "$name\t$slew"
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $slew_limit} { lappend over "$name ($slew)" }
}
close $stream
record clock_pins [dict size $seen]
record worst_slew $worst $worst_pin
record over_limit [llength $over] [join [lrange $over 0 9] " "]
close $::results
