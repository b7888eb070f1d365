# Hand edits of run T17 (ECO_EDIT_TCL), on top of those of flow/xpic_top/eco_lockup.tcl, which this
# file sources last, so that its ECO_EDITS and ECO_GUIDED_EDITS lists can name the edits of every
# file.

# guided_drive
# The drivers over their capacitance limit at the slow corner are buffers (run T16: 42 buf_1 and
# 31 buf_2, and one register) on the spine's long nets to the partitions. Sized up through the incremental global
# route (run T15b), their nets came back from it longer, through the spine's congested centre, and
# 32 partition inputs went over their slew limit. Here each such driver grows to the smallest size
# of its cell whose limit holds ECO_EDIT_CAP_ROOM times the load, in place, and is legalised with
# every other cell held; the nets on its pins lose their wires but keep their global routes, and
# the router takes them along those guides again (ECO_GUIDED_EDITS of flow/scripts/eco.tcl: the
# edit comes before the incremental route starts, which so does not route those nets anew).
proc edit_guided_drive {} {
  set room $::env(ECO_EDIT_CAP_ROOM)
  set limits [edit_cap_limits]
  set scene [sta::cmd_scene]
  set drivers [dict create]
  foreach name [eco_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      puts "eco edit: $name is no instance pin, left alone"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict set drivers [[$driver getInst] getName] $driver
  }
  # with ECO_EDIT_CAP_NEAR, also each driver whose load is within that share of its limit, since the
  # router's passes around the changed nets move their neighbours' wires too (run T17: three
  # drivers that had been under their limit ended 0.5 to 2% over it)
  if {[env_var_exists_and_non_empty ECO_EDIT_CAP_NEAR]} {
    set near 0
    foreach net [$::eco_block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![dict exists $limits $master] || [dict exists $drivers [[$driver getInst] getName]]} {
        continue
      }
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set load [[get_nets -of_objects $pin] capacitance $scene max]
      if {$load >= $::env(ECO_EDIT_CAP_NEAR) * [dict get $limits $master]} {
        dict set drivers [[$driver getInst] getName] $driver
        incr near
      }
    }
    puts "eco edit: $near drivers within [expr {100 * (1 - $::env(ECO_EDIT_CAP_NEAR))}]% of their capacitance limit"
  }
  set resized {}
  set nets [dict create]
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [sta::find_pin "$name/[[$driver getMTerm] getName]"]
    set load [[get_nets -of_objects $pin] capacitance $scene max]
    set limit [expr {[dict exists $limits $master] ? [dict get $limits $master] : 0}]
    set choice ""
    foreach size [edit_sizes $master] {
      set other [lindex $size 1]
      if {[dict exists $limits $other] && [dict get $limits $other] >= $room * $load} {
        set choice $other
        break
      }
    }
    if {$choice eq ""} {
      puts [format "eco edit: %s (%s) has no size for %.1f fF, left alone" $name $master [expr {$load * 1e15}]]
      continue
    }
    if {[$inst isDoNotTouch]} {
      puts "eco edit: $name is dont_touch, left alone"
      continue
    }
    foreach it [$inst getITerms] {
      set n [$it getNet]
      if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} {
        dict set nets [$n getName] $n
      }
    }
    puts [format "eco edit: %s %s to %s, %.1f fF against %.0f fF" $name $master $choice \
      [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    set before [$inst getLocation]
    replace_cell $name $choice
    lappend resized [list $inst $before]
  }
  # the resized cells alone move in legalisation
  set held {}
  set mine [dict create]
  foreach entry $resized {
    dict set mine [[lindex $entry 0] getName] 1
  }
  foreach inst [$::eco_block getInsts] {
    if {![dict exists $mine [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {[llength $resized]} {
    log_cmd detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set dbu [$::eco_block getDbUnitsPerMicron]
  set worst 0
  foreach entry $resized {
    lassign $entry inst before
    lassign $before x0 y0
    lassign [$inst getLocation] x y
    set worst [expr {max($worst, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  }
  set unguided 0
  dict for {name net} $nets {
    if {![llength [$net getGuides]]} {
      incr unguided
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$unguided} {
    error "eco edit: $unguided of the resized cells' nets have no global route to keep"
  }
  puts [format "eco edit: %d drivers resized, moved at most %.2f um, %d nets to route along their guides" \
    [llength $resized] $worst [dict size $nets]]
}

# reroute
# Each net named in ECO_EDIT_REROUTE_NETS loses its wire and its global route and is routed again
# from new guides: its pins are taken off and put back after the incremental route has started, so
# that the route sees them changed. Run T17b resized three registers, and two of their clock
# leaves came back from the router along their old guides open at the moved clock pin.
proc edit_reroute {} {
  set count 0
  foreach name $::env(ECO_EDIT_REROUTE_NETS) {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      error "eco edit: no net $name to route again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  puts "eco edit: $count nets to route again from new guides"
}

source [file join [file dirname [info script]] eco_lockup.tcl]
