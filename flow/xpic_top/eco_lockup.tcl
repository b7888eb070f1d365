# Hand edits of run T16 (ECO_EDIT_TCL), on top of those of flow/xpic_top/eco_close.tcl, which this
# file sources last, so that its ECO_EDITS list can name the edits of every file.

# lockup latches
# The spine's chains are stitched by place (flow/scripts/scan_stitch.tcl), and the first of them
# goes back and forth between the control clock's branch and clk's own tree (45 times in run T15).
# Wherever a chain leaves a register of one of these branches for a register of the other, a
# lockup latch (ECO_EDIT_LOCKUP_CELL, a latch open while its GATE_N is low) goes in front of the
# next register's scan input. Its GATE_N hangs on a clock net of the branch that the chain leaves,
# so the latch holds the old value while that clock is high and passes the new one from the falling
# edge: the next register takes it at the following edge, with half a period of room for the skew
# between the two branches. A branch is the list of clock gates above a clock pin; the branches
# that count are those under a gate named by ECO_EDIT_LOCKUP_GATE, against all others. The net is
# the one with a pin nearest to the latch, among the branch's leaves and the tree's nets above them, with
# fewer loads than ECO_EDIT_LOCKUP_FANOUT, the library's fanout limit: the leaves of clk's tree
# near the control registers all hold eight (run T16's first try took leaves 200 to 360 um away),
# and a net one or two buffers above a leaf is earlier by a buffer's delay, far inside the half
# period. The trunk and the H (held, dont_touch) are left out. Each latch's reset is tied high by
# a tie cell of its own (ECO_EDIT_LOCKUP_TIE).

proc lockup_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock gates above a clock net, nearest first, and the port or cell at the root
proc lockup_branch {net} {
  set name [$net getName]
  if {[info exists ::lockup_branches($name)]} {
    return $::lockup_branches($name)
  }
  set driver [lockup_driver $net]
  if {$driver eq ""} {
    set branch [list root:$name]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set branch [linsert [lockup_branch [[$inst findITerm CLK] getNet]] 0 [$inst getName]]
    } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
      set branch [lockup_branch [[$inst findITerm A] getNet]]
    } else {
      set branch [list root:[$inst getName]]
    }
  }
  set ::lockup_branches($name) $branch
  return $branch
}

proc lockup_side {branch} {
  foreach gate $branch {
    if {[string match $::env(ECO_EDIT_LOCKUP_GATE) $gate]} {
      return 1
    }
  }
  return 0
}

proc lockup_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the register whose scan input a net reaches, through buffers and delay cells
proc lockup_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
          return $inst
        }
        set master [[$inst getMaster] getName]
        if {$pin eq "A" && ([string match *buf* $master] || [string match *dlygate* $master])} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc edit_lockup {} {
  array unset ::lockup_branches
  set block $::eco_block
  set latch_master [[ord::get_db] findMaster $::env(ECO_EDIT_LOCKUP_CELL)]
  set tie_master [[ord::get_db] findMaster $::env(ECO_EDIT_LOCKUP_TIE)]
  if {$latch_master eq "NULL" || $tie_master eq "NULL"} {
    utl::error FLW 31 "no master $::env(ECO_EDIT_LOCKUP_CELL) or $::env(ECO_EDIT_LOCKUP_TIE)"
  }
  set tie_pin [[lindex [$tie_master getMTerms] 0] getName]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }

  # the clock nets of each branch: the leaves, which clock scan registers, and the buffered nets
  # above them up to the branch's gate
  set leaves [dict create]
  set seen [dict create]
  foreach net [$block getNets] {
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      continue
    }
    set branch [lockup_branch $net]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set driver [lockup_driver $net]
      if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [$net isDoNotTouch]} {
        break
      }
      dict lappend leaves $branch $net
      set inst [$driver getInst]
      if {[string match *lgcp* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }

  # the crossings, chain by chain
  set crossings {}
  set chains 0
  foreach start [$block getInsts] {
    if {![string match scan_in_buffer_* [$start getName]]} {
      continue
    }
    incr chains
    set previous ""
    set net [[$start findITerm X] getNet]
    while 1 {
      set flop [lockup_next $net]
      if {$flop eq ""} {
        break
      }
      set side [lockup_side [lockup_branch [[$flop findITerm CLK] getNet]]]
      if {$previous ne "" && $side != $previous_side} {
        lappend crossings [list $previous $flop]
      }
      set previous $flop
      set previous_side $side
      set net [[$flop findITerm Q] getNet]
    }
  }
  puts "eco edit: [llength $crossings] crossings between clock branches in $chains chains"

  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach crossing $crossings {
    lassign $crossing from to
    set from_clock [[$from findITerm CLK] getNet]
    lassign [edit_center $to] x y

    # the nearest clock net of the branch left with room for one more load
    set leaf ""
    set best 0
    foreach candidate [dict get $leaves [lockup_branch $from_clock]] {
      if {[lockup_fanout $candidate] >= $::env(ECO_EDIT_LOCKUP_FANOUT)} {
        continue
      }
      # the nearest pin of the net, where its wire can branch off
      set distance ""
      foreach iterm [$candidate getITerms] {
        lassign [edit_center [$iterm getInst]] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      if {$leaf eq "" || $distance < $best} {
        set leaf $candidate
        set best $distance
      }
    }
    if {$leaf eq ""} {
      utl::error FLW 32 "no leaf of [$from_clock getName] with room for a lockup latch"
    }

    set scan_in [$to findITerm SCD]
    set scan_net [$scan_in getNet]
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$count]
    set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$count]
    set latched [odb::dbNet_create $block scan_lockup_net_$count]
    set tied [odb::dbNet_create $block scan_lockup_reset_$count]
    $scan_in disconnect
    [$latch findITerm D] connect $scan_net
    [$latch findITerm Q] connect $latched
    $scan_in connect $latched
    [$latch findITerm GATE_N] connect $leaf
    [$latch findITerm RESET_B] connect $tied
    [$tie findITerm $tie_pin] connect $tied
    edit_place $latch $x $y
    edit_place $tie $x $y
    puts [format "eco edit: %s in front of %s, leaving %s, clocked by %s (%d loads, %.1f um from the latch)" \
      [$latch getName] [$to getName] [$from getName] [$leaf getName] [lockup_fanout $leaf] [expr {$best / double($dbu)}]]
    incr count
  }
  puts "eco edit: $count lockup latches"
}

source [file join [file dirname [info script]] eco_close.tcl]
