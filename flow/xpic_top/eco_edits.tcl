# Hand edits of a top ECO round at the slow corner, ahead of its repairs (ECO_EDIT_TCL). The round
# routes every net whose pins changed again.

proc edit_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc edit_distance {a b} {
  lassign [edit_center $a] ax ay
  lassign [edit_center $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::eco_block getDbUnitsPerMicron])}
}

proc edit_is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc edit_signal_input {iterm} {
  expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"}
}

proc edit_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc edit_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc edit_place {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# phase loop accumulator
# The worst path of run T9 leaves its start register in the spine's centre for a select gate 1.2 mm
# south, beside the held values that the gate selects, and comes back 2.1 mm north through the
# gate's output buffer to the adder. The gate moves to the adder, the buffer carries the held value
# there instead, and the select signal gets a buffer of its own at its register.
proc edit_detour {} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends] || [get_property [lindex $ends 0] slack] >= 0} {
    puts "eco edit: setup met, no detour taken out"
    return
  }
  set pins {}
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  for {set i 1} {$i + 3 < [llength $pins]} {incr i} {
    set gate_in [lindex $pins $i]
    set gate_out [lindex $pins [expr {$i + 1}]]
    set buffer_in [lindex $pins [expr {$i + 2}]]
    set buffer_out [lindex $pins [expr {$i + 3}]]
    set gate [$gate_in getInst]
    set buffer [$buffer_in getInst]
    if {$gate ne [$gate_out getInst] || $buffer ne [$buffer_out getInst] || [edit_is_buffer $gate]
        || ![edit_is_buffer $buffer] || [llength [edit_loads [$gate_out getNet]]] != 1} {
      continue
    }
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[edit_signal_input $iterm]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 2} {
      continue
    }
    set side [lindex $inputs [expr {[lindex $inputs 0] eq $gate_in ? 1 : 0}]]
    set far_net [$buffer_out getNet]
    set far_loads [edit_loads $far_net]
    set fx 0
    set fy 0
    foreach load $far_loads {
      lassign [edit_center [$load getInst]] x y
      set fx [expr {$fx + $x / double([llength $far_loads])}]
      set fy [expr {$fy + $y / double([llength $far_loads])}]
    }
    # the select signal's source: back through buffers to the first other cell
    set source_net [$gate_in getNet]
    set source [[$source_net getFirstOutput] getInst]
    while {[edit_is_buffer $source]} {
      set input {}
      foreach iterm [$source getITerms] {
        if {[edit_signal_input $iterm]} {
          set input $iterm
        }
      }
      set source_net [$input getNet]
      set source [[$source_net getFirstOutput] getInst]
    }
    set side_driver [[[$side getNet] getFirstOutput] getInst]
    set dbu [$::eco_block getDbUnitsPerMicron]
    lassign [edit_center $gate] gx gy
    set back [expr {(abs($fx - $gx) + abs($fy - $gy)) / $dbu}]
    if {[edit_distance $gate $side_driver] > 300 || [edit_distance $gate $source] < 500 || $back < 1000} {
      continue
    }
    puts [format "eco edit: %s moves %.0f um to its loads, %s carries %s, %s gets a buffer at %s" \
      [$gate getName] $back [$buffer getName] [[$side getNet] getName] [[$gate_in getMTerm] getName] \
      [$source getName]]

    # held value through the long buffer
    set gate_net [$gate_out getNet]
    set side_net [$side getNet]
    $buffer_in disconnect
    $buffer_in connect $side_net
    foreach load $far_loads {
      $load disconnect
      $load connect $gate_net
    }
    $side disconnect
    $side connect $far_net
    edit_place $gate [expr {$fx - [[$gate getMaster] getWidth] / 2}] [expr {$fy - [[$gate getMaster] getHeight] / 2}]

    # select signal from its register
    set old_net [$gate_in getNet]
    set select_net [odb::dbNet_create $::eco_block eco_edit_select]
    set select [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $::env(ECO_EDIT_BUFFER)] eco_edit_select_buffer]
    $gate_in disconnect
    $gate_in connect $select_net
    foreach iterm [$select getITerms] {
      if {[edit_signal_input $iterm] || [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm connect $source_net
      } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $select_net
      }
    }
    lassign [edit_center $source] sx sy
    edit_place $select $sx $sy

    # buffers left without loads
    set net $old_net
    while {$net ne "NULL" && ![llength [edit_loads $net]] && ![llength [$net getBTerms]]} {
      set driver [[$net getFirstOutput] getInst]
      if {![edit_is_buffer $driver]} {
        break
      }
      set upstream NULL
      foreach iterm [$driver getITerms] {
        if {[edit_signal_input $iterm]} {
          set upstream [$iterm getNet]
        }
      }
      puts "eco edit: [$driver getName] removed, without loads"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
    return
  }
  puts "eco edit: no detour on the worst path"
}

# slew and capacitance
# The placement's buffers on the spine's long wires stayed at the sizes that the placement gave
# them (run T9: 79 buffers of sizes 1 and 2 over their capacitance limit, worst 438.9 fF against
# 300 fF), since the rounds repair setup only by sizing and leave slew and capacitance alone. Each
# driver over a limit grows to the smallest size of its cell that has twice the load's capacitance
# in hand; a gate without a larger size gets a buffer at its output. The violators come from
# eco_violators of flow/scripts/eco.tcl, which sources this file.
proc edit_sizes {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${stem}*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> other] && $other > $size} {
      lappend sizes [list $other $name]
    }
  }
  return [lsort -integer -index 0 $sizes]
}

# each cell's output capacitance limit, from the corner's Liberty
proc edit_cap_limits {} {
  set limits [dict create]
  foreach file $::env(LIB_FILES) {
    if {![string match *stdcell* [file tail $file]]} {
      continue
    }
    set stream [open $file]
    set cell ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        continue
      }
      if {$cell ne "" && ![dict exists $limits $cell] && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        dict set limits $cell [expr {$limit * 1e-12}]
      }
    }
    close $stream
  }
  return $limits
}

proc edit_electrical {{resize 1}} {
  set limits [edit_cap_limits]
  set drivers [dict create]
  foreach name [eco_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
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
  set resized 0
  set buffered 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [sta::find_pin "$name/[[$driver getMTerm] getName]"]
    set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
    set choice ""
    foreach size [edit_sizes $master] {
      set limit [expr {[dict exists $limits [lindex $size 1]] ? [dict get $limits [lindex $size 1]] : 0}]
      if {$limit >= 2 * $load} {
        set choice [lindex $size 1]
        break
      }
    }
    if {$choice ne ""} {
      if {!$resize} {
        continue
      }
      puts [format "eco edit: %s %s to %s, %.1f fF" $name $master $choice [expr {$load * 1e15}]]
      replace_cell $name $choice
      incr resized
    } else {
      set loads {}
      foreach iterm [edit_loads [$driver getNet]] {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      lassign [edit_center $inst] x y
      set dbu [$::eco_block getDbUnitsPerMicron]
      puts [format "eco edit: %s (%s) gets a buffer, %.1f fF" $name $master [expr {$load * 1e15}]]
      insert_buffer -buffer_cell $::env(ECO_EDIT_BUFFER) -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_edit_drive_$buffered -net_name eco_edit_drivenet_$buffered
      set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
      edit_place $buffer $x $y
      incr buffered
    }
  }
  puts "eco edit: $resized drivers resized, $buffered buffered"
}

# useful skew
# The worst setup endpoints of run T9 were accumulator registers that launch nothing tight (3.6 ns
# of setup slack from them, 1.6 ns of hold into them at the slow corner), so their clock comes
# later: each leaf net's group of them gets a delay cell and a buffer on its clock pins. An endpoint
# takes it only with ECO_EDIT_SKEW_ROOM ns in hand on the paths that it launches and on its hold.
proc edit_slack {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

proc edit_skew {} {
  set room $::env(ECO_EDIT_SKEW_ROOM)
  set groups [dict create]
  # a later search frees the paths of an earlier one, so the endpoints are taken first
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $::env(ECO_EDIT_SKEW_SLACK)] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach name [lsort -unique $ends] {
    set end [get_pins $name]
    set inst [sta::sta_to_db_inst [$end instance]]
    set clock_pin [get_pins -quiet "[get_full_name [$end instance]]/CLK"]
    if {![llength $clock_pin]} {
      continue
    }
    set launch [edit_slack [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]]
    set hold [edit_slack [find_timing_paths -to $end -path_delay min -group_path_count 1]]
    if {$launch < $room || $hold < $room} {
      puts [format "eco edit: %s keeps its clock, %.3f ns launched, %.3f ns hold" [$inst getName] $launch $hold]
      continue
    }
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    dict lappend groups [$net getName] $clock_pin
  }
  set count 0
  dict for {net pins} $groups {
    set pins [lsort -unique $pins]
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [edit_center [[sta::sta_to_db_pin $pin] getInst]] x y
      set sx [expr {$sx + $x / double([llength $pins])}]
      set sy [expr {$sy + $y / double([llength $pins])}]
    }
    # a repaired clock net that keeps the tree's non-default rule is a known global-route crash
    set clock_net [$::eco_block findNet $net]
    if {[$clock_net getNonDefaultRule] ne "NULL"} {
      $clock_net setNonDefaultRule NULL
    }
    set dbu [$::eco_block getDbUnitsPerMicron]
    set where [list [expr {$sx / $dbu}] [expr {$sy / $dbu}]]
    insert_buffer -buffer_cell $::env(ECO_EDIT_SKEW_BUFFER) -load_pins $pins -location $where \
      -buffer_name eco_skew_buffer_$count -net_name eco_skew_net_$count
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    edit_place $buffer $sx $sy
    set input [get_pins "[$buffer getName]/A"]
    insert_buffer -buffer_cell $::env(ECO_EDIT_SKEW_DELAY) -load_pins $input -location $where \
      -buffer_name eco_skew_delay_$count -net_name eco_skew_delaynet_$count
    set delay [[[[sta::sta_to_db_pin $input] getNet] getFirstOutput] getInst]
    edit_place $delay $sx $sy
    puts "eco edit: [llength $pins] clock pins of $net behind [$delay getName] and [$buffer getName]"
    incr count
  }
  puts "eco edit: $count clock groups delayed"
}

# Sizing a driver up routes its long net again, which in run T10 took detours through the spine's
# congested centre, so after T11 only the gates without a larger size get a buffer (the phase
# loop's clock-gate enable, a nand4_1 at 5.4 ns of slew), and setup repair sizes the rest where
# timing needs it.
proc edit_drive {} {
  edit_electrical 0
}

# antennas
# Gates over the antenna ratio get a diode beside their input, which the router joins to the net.
# The round that repaired them through the flow stopped on congested guides (DRT-0352, run T7).
proc edit_antennas {} {
  set report $::env(RESULTS_DIR)/eco_edit_antennas.rpt
  check_antennas -report_file $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set net ""
  set pin ""
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set pins $pin $net
    }
  }
  set master [[ord::get_db] findMaster $::env(ECO_EDIT_DIODE)]
  set count 0
  dict for {pin net} $pins {
    set inst [$::eco_block findInst [file dirname $pin]]
    set target [$::eco_block findNet [string map {\\ {}} $net]]
    if {$target eq "NULL"} {
      set target [$::eco_block findNet $net]
    }
    if {$inst eq "NULL" || $target eq "NULL"} {
      error "eco edit: antenna pin $pin on net $net not found"
    }
    while {[$::eco_block findInst eco_edit_diode_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $::eco_block $master eco_edit_diode_$count]
    # port nets are held as routed through the repairs, but take their diodes
    set kept [$target isDoNotTouch]
    $target setDoNotTouch 0
    foreach iterm [$diode getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $target
      }
    }
    $target setDoNotTouch $kept
    lassign [edit_center $inst] x y
    edit_place $diode $x $y
    incr count
  }
  global_connect
  puts "eco edit: [dict size $pins] antenna pins get a diode"
  return [dict size $pins]
}

if {[env_var_exists_and_non_empty ECO_EDITS]} {
  foreach edit $::env(ECO_EDITS) {
    edit_$edit
  }
  global_connect
}
