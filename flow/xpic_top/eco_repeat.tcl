# Hand edits of run T13 (ECO_EDIT_TCL), on top of those of flow/xpic_top/eco_edits.tcl, which this
# file sources last, so that its ECO_EDITS list can name the edits of both files.
#
# Each round of runs T10 to T12 that routed a long spine net again got it back longer: the
# incremental global route takes it through the spine's congested centre, and the router then
# zigzags it over Metal2 to Metal5 (run T12: the net from u_part0/res_valid's buffer, 1.5 mm from
# driver to its farthest load, came back with 4.8 mm of wire, 965 fF and 5.2 ns of slew at the
# far pin). The edits here keep the long nets that timing does not need touched, and split the
# ones that it does into short stretches, so that a detour costs little.

# keep
# Instances on nets of more than ECO_EDIT_KEEP_CAP fF (from the round's parasitics) take
# dont_touch, and so do the nets, so that repair neither sizes nor swaps the pins of a cell on a
# long net: each such change destroys the net's wire, and the route brings it back longer.
proc edit_keep {} {
  set limit [expr {$::env(ECO_EDIT_KEEP_CAP) * 1e-15}]
  set scene [sta::cmd_scene]
  set nets 0
  set insts [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      continue
    }
    if {[$sta_net capacitance $scene max] < $limit} {
      continue
    }
    # a clock net is the tree's, which the rounds leave alone
    if {[string match clknet_* [$net getName]] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    lappend ::edit_kept_nets $net
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $insts {
    $inst setDoNotTouch 1
  }
  puts "eco edit: $nets nets over $::env(ECO_EDIT_KEEP_CAP) fF kept with their [dict size $insts] cells"
}
set ::edit_kept_nets {}

# release
# The cells that keep held stay dont_touch in the database, which leaves hold repair no load to
# buffer on their nets (RSZ-3009 on the phase loop's cpe_valid in run T13's first fast round), so the
# fast rounds free them first. The spares and the clock trunk keep theirs.
proc edit_release {} {
  set count 0
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] && ![string match spare_* $name] && ![string match clk_trunk_* $name]
        && ![string match clk_h_* $name]} {
      $inst setDoNotTouch 0
      incr count
    }
  }
  puts "eco edit: $count cells released"
}

# repeat
# A net on a path with under ECO_EDIT_REPEAT_SLACK ns of setup slack whose wire delay exceeds
# ECO_EDIT_REPEAT_WIRE ns, or whose pins are over their slew limit (or, with ECO_EDIT_REPEAT_CAP set,
# whose driver is over its capacitance limit), is cut into stretches of about
# ECO_EDIT_REPEAT_REACH um: repeaters (ECO_EDIT_REPEAT_BUFFER) stand evenly on the way from the
# driver to its farthest load, first along the spine and then across, each load hangs on the
# nearest of the driver and the repeaters, and repeaters past the last load are left out. A net on
# a port keeps its wire (ECO_KEEP_PORT_NETS).
proc edit_repeat_candidates {} {
  set nets [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_EDIT_REPEAT_SLACK)]
  foreach path $paths {
    set prev ""
    set prev_arrival 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$prev ne "" && ![$pin is_top_level_port] && ![$prev is_top_level_port]
          && [get_property $pin direction] eq "input" && [get_property $prev direction] eq "output"} {
        set wire [expr {$arrival - $prev_arrival}]
        if {$wire > $::env(ECO_EDIT_REPEAT_WIRE)} {
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] [format "%.3f ns of wire on a path at %.3f ns" $wire [get_property $path slack]]
          }
        }
      }
      set prev $pin
      set prev_arrival $arrival
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  if {[env_var_exists_and_non_empty ECO_EDIT_REPEAT_CAP]} {
    report_check_types -max_capacitance -violators
  }
  set text [sta::redirect_string_end]
  set kind slew
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit value]} {
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [[$iterm getNet] getName]
      if {![dict exists $nets $net]} {
        dict set nets $net "$kind $value at $name against $limit"
      }
    }
  }
  return $nets
}

proc edit_repeat {} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_EDIT_REPEAT_REACH) * $dbu}]
  set master [[ord::get_db] findMaster $::env(ECO_EDIT_REPEAT_BUFFER)]
  set count 0
  set split 0
  dict for {name reason} [edit_repeat_candidates] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
        || [string match clknet_* $name]} {
      puts "eco edit: $name ($reason) left alone, a port, clock or unknown net"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [edit_center [$driver getInst]] dx dy
    if {[[[$driver getInst] getMaster] isBlock]} {
      set box [$driver getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set loads {}
    set fx $dx
    set fy $dy
    set far 0
    foreach iterm [edit_loads $net] {
      set box [$iterm getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list $iterm $lx $ly]
      set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$d > $far} {
        set far $d
        set fx $lx
        set fy $ly
      }
    }
    set n [expr {int($far / $reach)}]
    if {$n < 1} {
      puts [format "eco edit: %s (%s) spans %.0f um, left alone" $name $reason [expr {$far / double($dbu)}]]
      continue
    }
    # the repeaters' places: along the spine (y) first, then across (x)
    set rise [expr {abs($fy - $dy)}]
    set places {}
    for {set k 1} {$k <= $n} {incr k} {
      set t [expr {$k * $far / double($n + 1)}]
      if {$t <= $rise} {
        lappend places [list $dx [expr {$dy + ($fy > $dy ? $t : -$t)}]]
      } else {
        lappend places [list [expr {$dx + ($fx > $dx ? $t - $rise : $rise - $t)}] $fy]
      }
    }
    # each load to its nearest source: 0 the driver, k the k-th repeater
    set hung [dict create]
    set last 0
    foreach load $loads {
      lassign $load iterm lx ly
      set best 0
      set best_d [expr {abs($lx - $dx) + abs($ly - $dy)}]
      for {set k 1} {$k <= $n} {incr k} {
        lassign [lindex $places [expr {$k - 1}]] px py
        set d [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$d < $best_d} {
          set best $k
          set best_d $d
        }
      }
      dict lappend hung $best [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$best > $last} {
        set last $best
      }
    }
    if {$last == 0} {
      puts "eco edit: $name ($reason) has every load by its driver, left alone"
      continue
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    # from the far end back, so that each repeater's input stays on the original net
    set next {}
    for {set k $last} {$k >= 1} {incr k -1} {
      set pins [expr {[dict exists $hung $k] ? [dict get $hung $k] : {}}]
      if {$next ne ""} {
        lappend pins $next
      }
      lassign [lindex $places [expr {$k - 1}]] px py
      insert_buffer -buffer_cell $::env(ECO_EDIT_REPEAT_BUFFER) -load_pins $pins \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name eco_repeat_$count -net_name eco_repeatnet_$count
      set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      edit_place $buffer [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
      set next [get_pins "[$buffer getName]/A"]
      incr count
    }
    $net setDoNotTouch $kept
    puts [format "eco edit: %s (%s), %.0f um to its farthest load, %d repeaters" $name $reason \
      [expr {$far / double($dbu)}] $last]
    incr split
  }
  puts "eco edit: $split nets split by $count repeaters"
}

# port clock
# Registers on port paths must take their clock within 0.5 ns of the ports' mean arrival at the slow
# corner (run T12: two registers of the phase loop on a scan chain's ends, behind its clock gate,
# up to 0.749 ns late). Each port register later than the mean by over ECO_EDIT_PORT_SKEW ns takes
# its clock from the net of its tree that is nearest to its leaf and whose driver switches no later
# than ECO_EDIT_PORT_TARGET ns after the mean. A port register is one that a path from an input
# port ends on or a path to an output port starts from, for each clock apart.
# the clock pin of a register pin's cell, none for a port
proc edit_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  get_pins -quiet "[get_full_name [$pin instance]]/CLK"
}

proc edit_port_registers {} {
  set registers [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} {
      continue
    }
    set pins {}
    if {[get_property $port direction] in {input inout}} {
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        lappend pins {*}[edit_clock_pin [get_property $path endpoint]]
      }
    }
    if {[get_property $port direction] in {output inout}} {
      foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
        lappend pins {*}[edit_clock_pin [get_property $path startpoint]]
      }
    }
    foreach pin $pins {
      set clock [lindex [get_property $pin clocks] 0]
      if {$clock ne ""} {
        dict set registers [get_full_name $pin] [get_name $clock]
      }
    }
  }
  return $registers
}

proc edit_port_clock {} {
  set registers [edit_port_registers]
  set sums [dict create]
  set counts [dict create]
  dict for {pin clock} $registers {
    dict incr counts $clock
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0) + $arrival}]
  }
  set moved 0
  dict for {pin clock} $registers {
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival - $mean <= $::env(ECO_EDIT_PORT_SKEW)} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set leaf [$iterm getNet]
    set net $leaf
    set choice NULL
    set nearest 1e30
    # up the tree, buffer by buffer, to the nearest driver that is early enough
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set early [get_property $driver_pin arrival_max_rise]
      set distance [edit_distance [$driver getInst] [$iterm getInst]]
      if {$net ne $leaf && [edit_is_buffer [$driver getInst]] && $early <= $mean + $::env(ECO_EDIT_PORT_TARGET)
          && $distance < $nearest} {
        set choice $net
        set nearest $distance
        set out $early
      }
      if {![edit_is_buffer [$driver getInst]]} {
        break
      }
      set input NULL
      foreach it [[$driver getInst] getITerms] {
        if {[$it isInputSignal]} {
          set input $it
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$choice eq "NULL"} {
      puts [format "eco edit: %s (%s) at %.3f ns, mean %.3f ns, has no earlier buffer in its tree" $pin $clock $arrival $mean]
      continue
    }
    foreach tree_net [list $leaf $choice] {
      if {[$tree_net getNonDefaultRule] ne "NULL"} {
        $tree_net setNonDefaultRule NULL
      }
    }
    $iterm disconnect
    $iterm connect $choice
    puts [format "eco edit: %s (%s) at %.3f ns, mean %.3f ns, from %s to %s (driven at %.3f ns, %.0f um away)" \
      $pin $clock $arrival $mean [$leaf getName] [$choice getName] $out $nearest]
    incr moved
  }
  puts "eco edit: $moved port registers take an earlier clock"
}

# The timer keeps a net's extracted parasitics when its pins change, and a later round reads them
# again by the net's name, so a net that loses a long branch is rebuilt under a name of its own and
# timed without wire (run T14b's first fast round, with the old name kept: 168 hold repairs on the
# gated root's old 434 fF).
proc edit_renew_net {net} {
  set name [$net getName]
  if {![string match *_isolated $name]} {
    append name _isolated
  }
  set type [$net getSigType]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set fresh [odb::dbNet_create $::eco_block $name]
  $fresh setSigType $type
  foreach iterm $iterms {
    $iterm connect $fresh
  }
  return $fresh
}

# The fast rounds rebuild each net that drives the first buffer of a chain, since they read the
# same parasitics as the slow round.
proc edit_renew_isolated {} {
  set count 0
  foreach inst [$::eco_block getInsts] {
    if {![string match eco_clock_isolate_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![string match eco_clock_isolate_* [[$driver getInst] getName]]} {
        set fresh [edit_renew_net $net]
        puts "eco edit: [$fresh getName] rebuilt"
        incr count
      }
    }
  }
  puts "eco edit: $count clock nets rebuilt"
}

# clock isolate
# A port register hung on a clock net far from its driver loads the whole net with its wire: in
# run T13 cpe_valid, moved 918 um up to the phase loop's gated root, came back on a 434 fF root net,
# delayed every gated register by about 0.25 ns (hold -0.24 ns) and saw 865 ps of clock slew. Each
# port register over ECO_EDIT_CLOCK_REACH um from its clock net's driver takes its clock through a
# chain of buffers (ECO_EDIT_CLOCK_BUFFER), the first beside that driver and the others about that
# far apart on the way to the register.
proc edit_clock_isolate {} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_EDIT_CLOCK_REACH) * $dbu}]
  set count 0
  dict for {name clock} [edit_port_registers] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![edit_is_buffer [$driver getInst]]} {
      continue
    }
    lassign [edit_center [$driver getInst]] dx dy
    lassign [edit_center [$iterm getInst]] rx ry
    set distance [expr {abs($rx - $dx) + abs($ry - $dy)}]
    if {$distance <= $reach} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    set stages [expr {int($distance / $reach)}]
    set rise [expr {abs($ry - $dy)}]
    set load [get_pins $name]
    for {set k [expr {$stages - 1}]} {$k >= 0} {incr k -1} {
      set t [expr {$k * $distance / double($stages)}]
      if {$t <= $rise} {
        set x $dx
        set y [expr {$dy + ($ry > $dy ? $t : -$t)}]
      } else {
        set x [expr {$dx + ($rx > $dx ? $t - $rise : $rise - $t)}]
        set y $ry
      }
      insert_buffer -buffer_cell $::env(ECO_EDIT_CLOCK_BUFFER) -load_pins $load \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clock_isolate_$count -net_name eco_clock_isolatenet_$count
      set buffer [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
      edit_place $buffer $x $y
      set load [get_pins "[$buffer getName]/A"]
      incr count
    }
    puts [format "eco edit: %s, %.0f um from %s, behind %d clock buffers" $name [expr {$distance / double($dbu)}] \
      [[$driver getInst] getName] $stages]
    edit_renew_net $net
  }
  puts "eco edit: $count clock buffers for far port registers"
}

# fanout
# A signal driver over the library's fanout limit of 8 keeps its nearest group of loads, and each
# other group, cut by eco_split_loads of flow/scripts/eco.tcl, gets a buffer at its centre.
proc edit_fanout {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set dbu [$::eco_block getDbUnitsPerMicron]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+\S*\s*\(VIOLATED\)} $line -> name limit fanout]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      puts "eco edit: $name drives $fanout loads, left alone (no instance pin)"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
      continue
    }
    lassign [edit_center [$iterm getInst]] dx dy
    set loads {}
    foreach load [edit_loads $net] {
      lassign [edit_center [$load getInst]] x y
      lappend loads [list [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set groups [eco_split_loads $loads [expr {$limit - 1}]]
    # the group nearest the driver stays on it
    set nearest 0
    set best 1e30
    set index 0
    foreach group $groups {
      foreach load $group {
        lassign $load pin x y
        set d [expr {abs($x - $dx / double($dbu)) + abs($y - $dy / double($dbu))}]
        if {$d < $best} {
          set best $d
          set nearest $index
        }
      }
      incr index
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set index 0
    foreach group $groups {
      if {$index == $nearest} {
        incr index
        continue
      }
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load pin x y
        lappend pins $pin
        set sx [expr {$sx + $x / [llength $group]}]
        set sy [expr {$sy + $y / [llength $group]}]
      }
      insert_buffer -buffer_cell $::env(ECO_EDIT_BUFFER) -load_pins $pins -location [list $sx $sy] \
        -buffer_name eco_fanout_$count -net_name eco_fanoutnet_$count
      set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      edit_place $buffer [expr {$sx * $dbu}] [expr {$sy * $dbu}]
      incr count
      incr index
    }
    $net setDoNotTouch $kept
    puts "eco edit: $name drives $fanout loads, [llength $groups] groups"
  }
  puts "eco edit: $count fanout buffers"
}

source [file join [file dirname [info script]] eco_edits.tcl]
