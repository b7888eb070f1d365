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
  set choices [dict create]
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
    puts [format "eco edit: %s %s to %s, %.1f fF against %.0f fF" $name $master $choice \
      [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    dict set choices $name $choice
  }
  edit_guided_resize $choices drivers
}

# Each cell named in the dict choices takes the master given there, in place, and is legalised
# with every other cell held; the nets on its pins lose their wires but keep their global routes,
# and the nets and every cell on them are held through the round's repairs.
proc edit_guided_resize {choices what} {
  set resized {}
  set nets [dict create]
  dict for {name choice} $choices {
    set inst [$::eco_block findInst $name]
    foreach it [$inst getITerms] {
      set n [$it getNet]
      if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} {
        dict set nets [$n getName] $n
      }
    }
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
  # Where a grown cell finds no room with its neighbours held, the cells within 15 um of it may
  # move as well, and the nets of every cell that moved lose their wires.
  set moved_before [dict create]
  if {[llength $resized]} {
    if {[catch {log_cmd detailed_placement} message]} {
      puts "eco edit: legalisation with the neighbours held failed ($message); the cells within 15 um may move"
      set dbu [$::eco_block getDbUnitsPerMicron]
      set reach [expr {15 * $dbu}]
      set boxes {}
      foreach entry $resized {
        set box [[lindex $entry 0] getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
      set still {}
      foreach inst $held {
        set box [$inst getBBox]
        set near 0
        foreach b $boxes {
          lassign $b x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near 1
            break
          }
        }
        if {$near && ![$inst isDoNotTouch]} {
          $inst setPlacementStatus PLACED
          dict set moved_before [$inst getName] [list $inst [$inst getLocation] [$inst getOrient]]
        } else {
          lappend still $inst
        }
      }
      set held $still
      log_cmd detailed_placement
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set neighbours 0
  dict for {name entry} $moved_before {
    lassign $entry inst location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr neighbours
      foreach it [$inst getITerms] {
        set n [$it getNet]
        if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} {
          dict set nets [$n getName] $n
        }
      }
    }
  }
  if {[dict size $moved_before]} {
    puts "eco edit: $neighbours neighbours moved"
  }
  set dbu [$::eco_block getDbUnitsPerMicron]
  set worst 0
  foreach entry $resized {
    lassign $entry inst before
    lassign $before x0 y0
    lassign [$inst getLocation] x y
    set worst [expr {max($worst, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
  }
  # Their pins no longer meet the global routes that they keep, so the round's repairs leave these
  # cells and nets alone: a tree built from those routes stops the resizer (RSZ-0074).
  foreach entry $resized {
    [lindex $entry 0] setDoNotTouch 1
  }
  dict for {name entry} $moved_before {
    [lindex $entry 0] setDoNotTouch 1
  }
  set unguided 0
  dict for {name net} $nets {
    $net setDoNotTouch 1
    foreach it [$net getITerms] {
      if {![[[$it getInst] getMaster] isBlock]} {
        [$it getInst] setDoNotTouch 1
      }
    }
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
  puts [format "eco edit: %d %s resized, moved at most %.2f um, %d nets to route along their guides" \
    [llength $resized] $what $worst [dict size $nets]]
}

# guided_path_size
# A round that holds the long nets with their cells (keep) leaves setup repair nothing to size on
# a path that runs along them: in run T19's trial the output merge's return_data[4] stayed at
# -0.588 ns (RSZ-0062). Here, before the incremental route starts, each cell on a path within
# ECO_EDIT_SIZE_SLACK ns of a miss that takes over ECO_EDIT_SIZE_DELAY ns to drive over
# ECO_EDIT_SIZE_LOAD fF grows, as edit_path_size's cells do, to the smallest size of its cell whose
# capacitance limit is ECO_EDIT_SIZE_HEADROOM times its load, or to the largest; it grows in place,
# and its nets are routed again along their guides, as guided_drive's drivers are.
proc edit_guided_path_size {} {
  set limits [edit_cap_limits]
  set scene [sta::cmd_scene]
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(ECO_EDIT_SIZE_SLACK)]
  set choices [dict create]
  foreach path $paths {
    set prev_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set delay [expr {$prev_arrival eq "" ? 0 : $arrival - $prev_arrival}]
      set prev_arrival $arrival
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $choices [$inst getName]]} {
        continue
      }
      set load [[get_nets -of_objects $pin] capacitance $scene max]
      if {$delay < $::env(ECO_EDIT_SIZE_DELAY) || $load < $::env(ECO_EDIT_SIZE_LOAD) * 1e-15} {
        continue
      }
      set master [[$inst getMaster] getName]
      set choice ""
      foreach size [edit_sizes $master] {
        set choice [lindex $size 1]
        if {[dict exists $limits $choice] && [dict get $limits $choice] >= $::env(ECO_EDIT_SIZE_HEADROOM) * $load} {
          break
        }
      }
      if {$choice eq ""} {
        continue
      }
      dict set choices [$inst getName] $choice
      puts [format "eco edit: %s %s to %s, %.3f ns into %.1f fF on a path at %.3f ns" [$inst getName] $master \
        $choice $delay [expr {$load * 1e15}] [get_property $path slack]]
    }
  }
  edit_guided_resize $choices "cells on the worst paths"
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
