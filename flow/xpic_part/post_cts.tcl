# The tree builder can hang a register on a mid-level clock net, far from that net's driver and
# beside one of its leaf buffers (run P7: 280 um from a buf_16, 335 ps at the typical corner against
# 150 ps). Each register there whose clock pin is slower than CLOCK_PIN_SLEW ns moves to the nearest
# leaf net of the same net within CLOCK_LEAF_REACH um that has room under the fanout limit. The
# leaves are mostly full, so the registers left over get a leaf buffer of their own, one for each
# group within that reach. This is done before timing repair, so that setup and hold are repaired
# on the final tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
set fanout_limit $::env(CLOCK_FANOUT)

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set hung {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set leaves {}
  set slow {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"} {
      set pin [get_pins "[$inst getName]/CLK"]
      if {[get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW)} {
        lappend slow $pin
      }
    }
  }
  if {[llength $leaves] && [llength $slow]} {
    lappend hung [list $net $leaves $slow]
  }
}

set moved 0
set buffered 0
foreach entry $hung {
  lassign $entry net leaves slow
  set groups {}
  foreach pin $slow {
    lassign [inst_center [[sta::sta_to_db_pin $pin] getInst]] x y
    set slew [get_property $pin slew_max]

    # a leaf with room
    set best ""
    set best_distance $reach
    foreach leaf $leaves {
      if {[input_count $leaf] >= $fanout_limit} {
        continue
      }
      lassign [inst_center [[$leaf getFirstOutput] getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance <= $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      puts [format "clock leaves: %s at %.3f ns from %s to %s, %.1f um away" [get_full_name $pin] $slew \
        [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
      disconnect_pin [$net getName] $pin
      connect_pin [$best getName] $pin
      incr moved
      continue
    }

    # else a group of its own
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $reach && [llength $members] < $fanout_limit} {
        lset groups $index 2 [concat $members [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }

  foreach group $groups {
    lassign $group gx gy members
    set sx 0
    set sy 0
    foreach pin $members {
      lassign [inst_center [[sta::sta_to_db_pin $pin] getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / double([llength $members]) / $dbu}]
    set y [expr {$sy / double([llength $members]) / $dbu}]
    insert_buffer -buffer_cell $::env(CLOCK_BUFFER) -load_pins $members -location [list $x $y] \
      -buffer_name clkbuf_far -net_name clknet_far
    set leaf [[sta::sta_to_db_pin [lindex $members 0]] getNet]
    $leaf setSigType CLOCK
    puts [format "clock leaves: %d registers of %s behind %s at (%.1f, %.1f): %s" [llength $members] \
      [$net getName] [[[$leaf getFirstOutput] getInst] getName] $x $y [join [lmap pin $members {get_full_name $pin}]]]
    incr buffered [llength $members]
  }
}
puts "clock leaves: [llength $hung] mid-level clock nets with slow registers, $moved registers moved to\
  leaf nets, $buffered behind new leaf buffers"

source $::env(XPIC_ROOT)/flow/scripts/post_cts.tcl
