# Hand edits of the partition's third ECO round (ECO_EDIT_TCL), for the electrical and clock-pin
# items that run P7 left. The round repairs nothing else (ECO_REPAIRS = none), since run P8's
# repairs of new nets without their wires broke setup and hold. Helpers come from
# flow/xpic_top/eco_edits.tcl.

set ::env(ECO_EDITS) ""
source [file join [file dirname [info script]] .. xpic_top eco_edits.tcl]

proc edit_pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [edit_center [$iterm getInst]]
  }
  list $x $y
}

proc edit_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM pins buffered in this round, which the later edits leave alone
set ::edit_done_pins [dict create]

# new cells' names, one prefix a round
set ::edit_prefix [expr {[env_var_exists_and_non_empty ECO_EDIT_PREFIX] ? $::env(ECO_EDIT_PREFIX) : "eco"}]

# a buffer just outside an SRAM's edge, beside one of its pins
proc edit_buffer_at_macro_pin {iterm loads name} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [edit_pin_center $iterm] x y
  set master [[$::eco_block getDataBase] findMaster $::env(ECO_EDIT_BUFFER)]
  set gap [expr {$dbu}]
  if {abs($y - [$box yMin]) <= abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - [$master getHeight] - $gap}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  set x [expr {$x - [$master getWidth] / 2}]
  set pins [lmap load $loads { sta::find_pin [edit_pin_name $load] }]
  dict set ::edit_done_pins [edit_pin_name $iterm] $name
  insert_buffer -buffer_cell $::env(ECO_EDIT_BUFFER) -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  edit_place $buffer $x $y
}

# SRAM pins
# An SRAM input over its own slew limit sits at the end of a long wire from its driver (P7: the
# receive buffer's BIST address, 405 um from a buf_4). It gets a buffer beside the pin, which also
# takes the net's other loads within ECO_EDIT_MACRO_REACH um of the pin. An SRAM output over its
# capacitance limit gets a buffer beside the pin for all its loads.
proc edit_macro_pins {} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_EDIT_MACRO_REACH) * $dbu}]
  set count 0
  set done [dict create]
  foreach name [eco_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    if {[$iterm isInputSignal]} {
      lassign [edit_pin_center $iterm] px py
      set loads {}
      foreach load [edit_loads $net] {
        lassign [edit_pin_center $load] lx ly
        if {abs($lx - $px) + abs($ly - $py) <= $reach} {
          lappend loads $load
        }
      }
    } else {
      set loads [edit_loads $net]
    }
    puts "eco edit: $name, [llength $loads] loads behind a buffer beside the pin"
    edit_buffer_at_macro_pin $iterm $loads ${::edit_prefix}_macro_pin_$count
    incr count
  }
  puts "eco edit: $count SRAM pins buffered"
}

# SRAM outputs near their limit
# A buffer beside one SRAM output pin moves its neighbours' wires too (P9: the receive buffer's
# A_DOUT[11] went from under 64 fF to 65.5 fF beside the new buffer of A_DOUT[12]). So, with
# ECO_EDIT_MACRO_CAP set, every SRAM output over that many pF gets a buffer beside its pin as well,
# where its paths keep over ECO_EDIT_MACRO_SLACK ns of setup.
proc edit_macro_margin {} {
  set scene [sta::cmd_scene]
  set count 0
  foreach inst [$::eco_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # a pin that this round has buffered already: its old net keeps the extracted load of the
      # wire it no longer drives (P10 and the first try of P12 buffered such a pin twice)
      if {[dict exists $::edit_done_pins [edit_pin_name $iterm]]} {
        continue
      }
      set pin [sta::find_pin [edit_pin_name $iterm]]
      set load [[get_nets -of_objects $pin] capacitance $scene max]
      if {$load <= $::env(ECO_EDIT_MACRO_CAP) * 1e-12} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack <= $::env(ECO_EDIT_MACRO_SLACK)} {
        puts [format "eco edit: %s at %.1f fF keeps its net, setup %.3f ns" [edit_pin_name $iterm] [expr {$load * 1e15}] $slack]
        continue
      }
      puts [format "eco edit: %s at %.1f fF, setup %.3f ns, behind a buffer beside the pin" [edit_pin_name $iterm] \
        [expr {$load * 1e15}] $slack]
      edit_buffer_at_macro_pin $iterm [edit_loads [$iterm getNet]] ${::edit_prefix}_macro_margin_$count
      incr count
    }
  }
  puts "eco edit: $count SRAM outputs near their limit buffered"
}

# register clock pins
# The tree builder left a register on a mid-level clock net, 280 um from its driver and beside a
# leaf buffer of the same net (P7: 335 ps at the typical corner against 150 ps). A register there
# whose clock edge is slower than ECO_EDIT_CLOCK_SLEW ns moves to the nearest leaf net under the
# same net that has room below ECO_CLOCK_FANOUT loads and lies within ECO_EDIT_CLOCK_REACH um,
# where its clock arrives with its neighbours'. The other registers on mid-level nets (98 in P7) stay, since each move shifts a
# register's clock.
proc edit_register_clocks {} {
  set count 0
  foreach net [$::eco_block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [edit_loads $net] {
      set inst [$iterm getInst]
      if {[edit_is_buffer $inst]} {
        set output [edit_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend leaves $inst
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        set pin [sta::find_pin [edit_pin_name $iterm]]
        if {[get_property $pin slew_max] > $::env(ECO_EDIT_CLOCK_SLEW)} {
          lappend registers $iterm
        }
      }
    }
    if {![llength $leaves] || ![llength $registers]} {
      continue
    }
    foreach iterm $registers {
      set best ""
      set best_distance 1e12
      foreach leaf $leaves {
        set leaf_net [[edit_output $leaf] getNet]
        if {[llength [edit_loads $leaf_net]] >= $::env(ECO_CLOCK_FANOUT)} {
          continue
        }
        set distance [edit_distance $leaf [$iterm getInst]]
        if {$distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance > $::env(ECO_EDIT_CLOCK_REACH)} {
        continue
      }
      set pin [sta::find_pin [edit_pin_name $iterm]]
      puts [format "eco edit: %s at %.3f ns from %s to %s, its leaf buffer %.1f um away" [edit_pin_name $iterm] \
        [get_property $pin slew_max] [$net getName] [$best getName] $best_distance]
      disconnect_pin [$net getName] $pin
      connect_pin [$best getName] $pin
      incr count
    }
  }
  puts "eco edit: $count register clock pins moved to leaf nets"
}

edit_macro_pins
if {[env_var_exists_and_non_empty ECO_EDIT_MACRO_CAP]} {
  edit_macro_margin
}
# edit_electrical reads the violators again, from the old nets' extracted loads: pins that this
# round has buffered already are left out of that list while it runs
rename eco_violators eco_violators_all
proc eco_violators {} {
  set names {}
  foreach name [eco_violators_all] {
    if {![dict exists $::edit_done_pins $name]} {
      lappend names $name
    }
  }
  return $names
}
edit_electrical
rename eco_violators {}
rename eco_violators_all eco_violators
edit_register_clocks
global_connect
