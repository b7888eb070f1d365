# Hand edits of run T15 (ECO_EDIT_TCL), on top of those of flow/xpic_top/eco_repeat.tcl and
# flow/xpic_top/eco_edits.tcl, which this file sources last.

# path sizes
# T14b's one setup miss ran through a nand2_1 at 105 fF and a buf_1 at 186 fF that the round held
# with their long nets. Each cell on a path within ECO_EDIT_SIZE_SLACK ns of a miss that takes over
# ECO_EDIT_SIZE_DELAY ns to drive over ECO_EDIT_SIZE_LOAD fF grows to the smallest size of its cell
# whose capacitance limit is ECO_EDIT_SIZE_HEADROOM times its load, or to the largest.
proc edit_path_size {} {
  set limits [edit_cap_limits]
  set scene [sta::cmd_scene]
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $::env(ECO_EDIT_SIZE_SLACK)]
  set chosen [dict create]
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
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $chosen [$inst getName]]} {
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
      dict set chosen [$inst getName] $choice
      puts [format "eco edit: %s %s to %s, %.3f ns into %.1f fF on a path at %.3f ns" [$inst getName] $master \
        $choice $delay [expr {$load * 1e15}] [get_property $path slack]]
    }
  }
  dict for {name choice} $chosen {
    replace_cell $name $choice
  }
  puts "eco edit: [dict size $chosen] cells sized on the worst paths"
}

# hold delay
# Flat timing reads hold on the phase loop's held values from the partitions' res_data 0.156 ns
# worse than the partition's view gives it (P7 and T14b: -0.069 ns against +0.087 ns at the slow
# corner). Each endpoint named by ECO_EDIT_HOLD_PINS with under ECO_EDIT_HOLD_TARGET ns of hold
# at the slow corner and over ECO_EDIT_HOLD_ROOM ns of setup gets a delay cell
# (ECO_EDIT_HOLD_CELL) beside its register.
proc edit_hold_delay {} {
  set count 0
  foreach pin [get_pins $::env(ECO_EDIT_HOLD_PINS)] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $::env(ECO_EDIT_HOLD_TARGET) || $setup <= $::env(ECO_EDIT_HOLD_ROOM)} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [edit_center $inst] x y
    set dbu [$::eco_block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(ECO_EDIT_HOLD_CELL) -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_delay_$count -net_name eco_hold_delaynet_$count
    set cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    edit_place $cell $x $y
    puts [format "eco edit: %s, hold %.3f ns and setup %.3f ns, behind %s" [get_full_name $pin] $hold $setup \
      [$cell getName]]
    incr count
  }
  puts "eco edit: $count hold delay cells"
}

# clock fanout
# The control clock's root buffer drove the 32 buffers of its next level (fanout limit 8). Its
# loads are cut into groups of at most ECO_CLOCK_FANOUT by eco_split_loads of
# flow/scripts/eco.tcl, each behind a buffer at its centre, and the root net is rebuilt under a
# name of its own, so that no round times it with its old wire.
proc edit_clock_fanout {} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set count 0
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [edit_loads $net] {
      if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [edit_center [$iterm getInst]] x y
      lappend loads [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $loads] <= $::env(ECO_CLOCK_FANOUT)} {
      continue
    }
    set groups [eco_split_loads $loads $::env(ECO_CLOCK_FANOUT)]
    foreach group $groups {
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load pin x y
        lappend pins $pin
        set sx [expr {$sx + $x / [llength $group]}]
        set sy [expr {$sy + $y / [llength $group]}]
      }
      eco_clock_buffer $pins $sx $sy eco_clkfan_$count eco_clkfannet_$count
      incr count
    }
    set fresh [edit_renew_net $net]
    puts "eco edit: [$fresh getName], [llength $loads] loads in [llength $groups] groups"
  }
  puts "eco edit: $count clock fanout buffers"
}

source [file join [file dirname [info script]] eco_repeat.tcl]
