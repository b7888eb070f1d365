# ECO round on a routed database (make part-eco, top-eco), with sign-off's parasitics of it.
# Nets that a change created or touched lose their extracted parasitics in this session; the repair
# times them with global-route estimates, and the final report's extraction judges the result.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route_in.odb 5_route_in.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach entry $::env(ECO_SPEF) {
  lassign [split $entry =] corner spef
  log_cmd read_spef -corner $corner $spef
}
# The shift mode's ports are timed from a register that at_mean_arrival picks by its clock arrival,
# which the first reading of the constraints saw with ideal clocks and no wires: run T8's round at
# the fast corner read hold +0.036 ns where sign-off read -0.120 ns on the AXI inputs.
if {[env_var_exists_and_non_empty ECO_RELOAD_SDC]} {
  log_cmd read_sdc $::env(RESULTS_DIR)/5_route_in.sdc
  set_propagated_clock [all_clocks]
}
foreach script $::env(ECO_GRT_TCL) {
  source $script
}
set ::eco_block [ord::get_db_block]

# A hardened block's final abstract can differ from the one that the level was routed on. Its
# instances move to a master read from the final LEF, through a library of another name, since
# the database keeps one library a name, and the router then clears any wire that it obstructs.
proc eco_replace_abstract {lef} {
  set db [ord::get_db]
  set cell [file rootname [file tail $lef]]
  set staging [file join $::env(RESULTS_DIR) ${cell}_staging.lef]
  file copy -force $lef $staging
  foreach step [list $staging $lef] {
    set old [$db findMaster $cell]
    read_lef $step
    set lib [$db findLib [file rootname [file tail $step]]]
    set swapped 0
    foreach inst [$::eco_block getInsts] {
      if {[$inst getMaster] eq $old} {
        if {![$inst swapMaster [$lib findMaster $cell]]} {
          error "eco: [$inst getName] keeps its old abstract"
        }
        incr swapped
      }
    }
    odb::dbLib_destroy [$old getLib]
  }
  file delete $staging
  puts "eco: $swapped instances on the abstract of $lef"
}
if {[env_var_exists_and_non_empty ECO_MACRO_LEF]} {
  eco_replace_abstract $::env(ECO_MACRO_LEF)
}

proc eco_report {stage} {
  puts "eco $stage:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# nets named in a router's violation report
proc eco_violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

# Each net's pins, with their cells' masters, places and orientations.
proc eco_net_signatures {} {
  set sig [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set s {}
    foreach it [$net getITerms] {
      set inst [$it getInst]
      lappend s "[$inst getName]/[[$it getMTerm] getName] [[$inst getMaster] getName]\
        [$inst getLocation] [$inst getOrient]"
    }
    foreach bt [$net getBTerms] {
      lappend s [$bt getName]
    }
    dict set sig [$net getName] [lsort $s]
  }
  return $sig
}

# A leaf clock net whose far sinks see a slow edge gets a buffer at those sinks' centre.
proc eco_clock_slew {limit} {
  set count 0
  set seen [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set far {}
    set sx 0
    set sy 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property $load slew_max] > 0.8 * $limit} {
        lappend far $load
        set it [sta::sta_to_db_pin $load]
        set box [[$it getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    set dbu [$::eco_block getDbUnitsPerMicron]
    set x [expr {$sx / [llength $far] / $dbu}]
    set y [expr {$sy / [llength $far] / $dbu}]
    puts "eco clock slew: $name, [llength $far] far sinks, buffer at [format {%.1f %.1f} $x $y]"
    eco_clock_buffer $far $x $y eco_clkbuf_$count eco_clknet_$count
    incr count
  }
  puts "eco clock slew: $count buffers"
}

# A clock buffer named NAME driving the load pins PINS from a new net NET, placed at X Y (um)
# The net loses the tree's non-default rule first, since a repaired clock net that kept it is a
# known global-route crash. The top's round crashed at the end of its incremental route (signal 11)
# both with and without this (runs T5), so it is not that crash's whole cause.
proc eco_clock_buffer {pins x y name net} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set old [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if {[$old getNonDefaultRule] ne "NULL"} {
    puts "eco clock: [$old getName] leaves its non-default rule"
    $old setNonDefaultRule NULL
  }
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $net
  set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# A clock net with more loads than the library's fanout limit gets one buffer for each group of
# nearby loads, the groups cut in halves across the wider spread until each is small enough.
proc eco_split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load pin x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [eco_split_loads [lrange $sorted $half end] $limit]]
}

proc eco_clock_fanout {limit} {
  set count 0
  set dbu [$::eco_block getDbUnitsPerMicron]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set loads {}
    foreach it [$net getITerms] {
      if {[$it isInputSignal] || [$it getIoType] eq "INPUT"} {
        set box [[$it getInst] getBBox]
        lappend loads [list [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [eco_split_loads $loads $limit]
    puts "eco clock fanout: [$net getName], [llength $loads] loads in [llength $groups] groups"
    foreach group $groups {
      set pins {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load pin x y
        lappend pins $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      eco_clock_buffer $pins $x $y eco_clkfan_$count eco_clkfannet_$count
      incr count
    }
  }
  puts "eco clock fanout: $count buffers"
}

# A new buffer whose place lies far from every row (in a channel without rows, at the top) would
# be legalised into the nearest rows, which can be a millimetre along its net, so it is removed
# again and its net keeps the wire it had. The clock buffer that runs P6 and P7 put at one net's far
# sinks' centre lay over an SRAM and went again; kept (run P8), it moved its registers' clock and
# broke hold, since the round sees the new clock net without its wire.
proc eco_sweep_rowless {before reach} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set rows {}
  foreach row [$::eco_block getRows] {
    lappend rows [$row getBBox]
  }
  set names {}
  set buffers [dict create]
  foreach inst [$::eco_block getInsts] {
    # the far loads' buffers are placed on purpose, and leave a block below
    if {[dict exists $before [$inst getName]] || [string match eco_split* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $buffers $master]} {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      dict set buffers $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    if {![dict get $buffers $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach box $rows {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$dx + $dy <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "eco: [llength $names] new buffers removed, over $reach um from any row"
}

# Pins that repair_design leaves over their slew or capacitance limit: it can't divide a net whose
# wire comes from the parasitics file (run P7: an SRAM's BIST address pin at 0.91 ns, a buf_1
# driving 341 fF to one flop 480 um away). The loads of such a net farther than REACH um from its
# driver get one buffer halfway to their centre, on a net of their own.
proc eco_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc eco_split_far_loads {cell reach} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set done [dict create]
  set count 0
  foreach name [eco_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      puts "eco split: $name is no instance pin, left alone"
      continue
    }
    set it [sta::sta_to_db_pin $pin]
    set net [$it getNet]
    if {$net eq "NULL" || [dict exists $done [$net getName]] || [$net getSigType] ne "SIGNAL"
        || [string match clknet_* [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set far {}
    set sx 0
    set sy 0
    foreach load [$net getITerms] {
      # diodes stay beside the wire they protect
      if {![$load isInputSignal] || [string match *antenna* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      set box [$load getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {abs($lx - $dx) + abs($ly - $dy) > $reach * $dbu} {
        lappend far [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set x [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
    puts "eco split: [$net getName], [llength $far] far loads, buffer at [format {%.1f %.1f} $x $y]"
    insert_buffer -buffer_cell $cell -load_pins $far -location [list $x $y] \
      -buffer_name eco_split_$count -net_name eco_splitnet_$count
    set buffer [[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "eco split: $count buffers"
}

eco_report before

# At the top, a port on the die's west or east side is joined to its buffer in the spine by a wire
# across a whole partition, over which no row lies. Buffers that repair put on such a wire were
# carried into the spine by the legaliser, up to 1.5 mm from where they were planned (run T6's
# round), so with ECO_KEEP_PORT_NETS set the nets on the ports are left as they are routed.
if {[env_var_exists_and_non_empty ECO_KEEP_PORT_NETS]} {
  set kept 0
  foreach net [$::eco_block getNets] {
    if {[llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "eco: $kept port nets kept as routed"
}

# Filler goes, so that new and larger cells find room; decap stays where it is.
set fillers 0
foreach inst [$::eco_block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers filler cells removed"

# Edits that keep their nets' global routes (ECO_GUIDED_EDITS, procedures of ECO_EDIT_TCL) come
# before the incremental route starts, so that it does not route their nets anew: each legalises
# its own cells and destroys the wires of the nets that it touched, and the router takes those nets
# along the guides that they had. Run T15b's drivers, sized through the incremental route, came
# back from it with longer wires.
if {[env_var_exists_and_non_empty ECO_GUIDED_EDITS]} {
  set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
  set ::env(ECO_EDITS) ""
  source $::env(ECO_EDIT_TCL)
  set ::env(ECO_EDITS) $edits
  foreach edit $::env(ECO_GUIDED_EDITS) {
    edit_$edit
  }
  eco_report "after the guided edits"
}

set before_nets [eco_net_signatures]
set before_cells [dict create]
foreach inst [$::eco_block getInsts] {
  dict set before_cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

log_cmd global_route -start_incremental

# Global-route estimates under the extracted parasitics, so that a net that a resize, pin swap or
# buffer invalidates is estimated again from its new global route. Without them the resizer timed
# such nets on wire load models (EST-0027), which in run P13's close round read a chain of resized
# buffers 0.38 ns faster than sign-off's extraction; placement estimates are refused while the
# incremental route runs (EST-0104). The extracted parasitics are read again over the estimates.
log_cmd estimate_parasitics -global_routing
foreach entry $::env(ECO_SPEF) {
  lassign [split $entry =] corner spef
  log_cmd read_spef -corner $corner $spef
}

# Nets that sign-off's extraction of the round's input left without whole parasitics (the file
# ECO_REROUTE_NETS, from flow/scripts/extraction_gaps.py) lose their wires and are routed again from
# new guides: their pins are taken off and put back after the incremental route has started, so
# that it sees them changed. Run P13's base left one spare cluster's tie net with its RC tree in
# two pieces, though every pin was joined.
set rerouted 0
if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
  set f [open $::env(ECO_REROUTE_NETS)]
  set names [split [string trim [read $f]] "\n"]
  close $f
  foreach name $names {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # spare cells and their nets are dont_touch, which bars taking a pin off
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    $net setDoNotTouch $net_held
    incr rerouted
  }
  puts "eco: $rerouted nets with partial parasitics to route again from new guides"
}

# hand edits of the round, each routed again like the repairs' changes
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
  eco_report "after the edits"
  # Cells and nets that an edit makes through the database (the top's lockup latches) leave their
  # nets marked for new parasitics outside the resizer, which then stops at its first repair on
  # EST-0104 (inconsistent parasitics state, run T19). Placement estimates clear the marks,
  # global-route estimates replace them, and the extracted parasitics are read again over both. A
  # net that an edit changed keeps its extracted parasitics without its new pins (STA-1651).
  if {[env_var_exists_and_non_empty ECO_EDIT_ESTIMATE]} {
    log_cmd estimate_parasitics -placement
    log_cmd estimate_parasitics -global_routing
    foreach entry $::env(ECO_SPEF) {
      lassign [split $entry =] corner spef
      log_cmd read_spef -corner $corner $spef
    }
    eco_report "after the edits' estimates"
  }
}

# a round for another mode reads its constraints as 5_route_in.sdc and names the flow's in ECO_FLOW_SDC
set repairs [expr {[env_var_exists_and_non_empty ECO_REPAIRS] ? $::env(ECO_REPAIRS) : "design clock setup hold"}]
if {"design" in $repairs} {
  set_max_capacitance $::env(ECO_MAX_CAP) [current_design]
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  eco_sweep_rowless $before_cells $::env(ECO_ROW_REACH)
  eco_report "after repair_design"
  if {[env_var_exists_and_non_empty ECO_SPLIT_BUFFER]} {
    eco_split_far_loads $::env(ECO_SPLIT_BUFFER) $::env(ECO_SPLIT_REACH)
    eco_report "after the far loads' buffers"
  }
}
if {"clock" in $repairs} {
  eco_clock_fanout $::env(ECO_CLOCK_FANOUT)
  eco_clock_slew $::env(ECO_CLOCK_SLEW)
}
if {"setup" in $repairs} {
  # At the top the resizer builds a new buffer tree from the global route, which an incremental
  # route on a routed database lacks (RSZ-0074), so buffering stays off there (ECO_SETUP_ARGS).
  set setup_args [expr {[env_var_exists_and_non_empty ECO_SETUP_ARGS] ? $::env(ECO_SETUP_ARGS) : ""}]
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$setup_args
  eco_sweep_rowless $before_cells $::env(ECO_ROW_REACH)
  eco_report "after setup repair"
}
if {"hold" in $repairs} {
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_sweep_rowless $before_cells $::env(ECO_ROW_REACH)
  eco_report "after hold repair"
}

# the port nets take diodes in the antenna rounds
if {[env_var_exists_and_non_empty ECO_KEEP_PORT_NETS]} {
  foreach net [$::eco_block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

# Repair puts buffers on straight lines between pins, and some fall inside a hardened block, where
# the legaliser would carry them up to 1.5 mm away. Each moves first to just outside the nearest
# edge of that block, into the channel that the route takes.
set blocks {}
foreach inst [$::eco_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set margin [expr {2 * [$::eco_block getDbUnitsPerMicron]}]
set core [$::eco_block getCoreArea]
set moved 0
set planned [dict create]
foreach inst [$::eco_block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $blocks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set choices [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
      # only places inside the core
      set inside {}
      foreach choice $choices {
        lassign $choice distance cx cy
        if {$cx >= [$core xMin] && $cx + $width <= [$core xMax] && $cy >= [$core yMin] && $cy + $height <= [$core yMax]} {
          lappend inside $choice
        }
      }
      if {[llength $inside]} {
        lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
        $inst setLocation $x $y
        incr moved
      }
      break
    }
  }
  dict set planned [$inst getName] [list $x $y]
}
puts "eco: $moved new cells moved out of hardened blocks"

# Decap gives way to the new and resized cells near it, the base flow's as well as an earlier
# round's: locked, the gap decap of an earlier round left a clock buffer of run P8's first try no
# room (DPL-0036). The gaps get decap again below.
if {[env_var_exists_and_non_empty ECO_DECAP_CELLS]} {
  set reach [expr {20 * [$::eco_block getDbUnitsPerMicron]}]
  set decaps {}
  foreach inst [$::eco_block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend decaps [list $inst [$inst getBBox]]
    }
  }
  # new cells, and resized ones, which grow in place
  set movers $planned
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]
        && [dict get $before_cells $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
      dict set movers $name [$inst getLocation]
    }
  }
  set clear [dict create]
  dict for {name place} $movers {
    lassign $place x0 y0
    set master [[$::eco_block findInst $name] getMaster]
    set x1 [expr {$x0 + [$master getWidth] + $reach}]
    set y1 [expr {$y0 + [$master getHeight] + $reach}]
    set x0 [expr {$x0 - $reach}]
    set y0 [expr {$y0 - $reach}]
    foreach entry $decaps {
      lassign $entry inst box
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict set clear [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $clear {
    odb::dbInst_destroy $inst
  }
  puts "eco: [dict size $clear] decap cells cleared near new cells"
}

# Only new and resized cells move in legalisation, with the cells beside them in their own and the
# neighbouring rows (ECO_LEGAL_REACH um along the row, 10 by default), spare cells and clock
# buffers aside, which make room in place:
# with every other cell held, run P13's third round carried 29 of 46 resized cells over 10 um, one
# 285 um, to the nearest gap, and sign-off read their longer wires 0.4 ns slower than the round had
# timed the cells in place.
set legal_reach [expr {[env_var_exists_and_non_empty ECO_LEGAL_REACH] ? $::env(ECO_LEGAL_REACH) : 10}]
set dbu [$::eco_block getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set reach_x [expr {round($legal_reach * $dbu)}]
set bins [dict create]
set movers {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  if {![dict exists $before_cells $name]
      || [dict get $before_cells $name] ne "[[$inst getMaster] getName] $x $y"} {
    lappend movers $inst
  }
}
set free [dict create]
foreach mover $movers {
  set box [$mover getBBox]
  set row [[$mover getMaster] getHeight]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $row}]
  set y1 [expr {[$box yMax] + $row}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx $by"]} {
        continue
      }
      foreach inst [dict get $bins "$bx $by"] {
        set b [$inst getBBox]
        # spare cells and the clock tree's buffers stay
        if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1
            && ![$inst isDoNotTouch] && ![regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
          dict set free [$inst getName] 1
        }
      }
    }
  }
}
set locked {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]
      && [dict get $before_cells $name] eq "[[$inst getMaster] getName] [$inst getLocation]"
      && ![dict exists $free $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $movers] new or resized cells, [dict size $free] cells within reach of them free to move in legalisation"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set far 0
set worst {0 none}
dict for {name place} $planned {
  lassign $place x0 y0
  lassign [[$::eco_block findInst $name] getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$::eco_block getDbUnitsPerMicron])}]
  if {$distance > 50} {
    incr far
  }
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance $name]
  }
}
puts "eco: [dict size $planned] new cells legalised, $far moved over 50 um, the farthest\
  [format %.1f [lindex $worst 0]] um ([lindex $worst 1])"
set far 0
set worst {0 none}
set resized 0
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  lassign [dict get $before_cells $name] master x0 y0
  if {$master eq [[$inst getMaster] getName]} {
    continue
  }
  incr resized
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$::eco_block getDbUnitsPerMicron])}]
  if {$distance > 10} {
    incr far
  }
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance $name]
  }
}
puts "eco: $resized resized cells legalised, $far moved over 10 um, the farthest\
  [format %.1f [lindex $worst 0]] um ([lindex $worst 1])"
check_placement -verbose
global_connect

# Decap in the middle of wide gaps (ECO_DECAP_CELLS, ECO_DECAP_MARGIN um from each neighbour, one
# every ECO_DECAP_PITCH um along a gap), for the Activ density that filler cells don't reach: a decap_8 holds 6.4 um2 of Activ, the filler cells
# of its width 3.7. Signal wires run on Metal2 and up, and Metal1 reaches out of a cell only at its
# pins, so a decap that keeps the margin meets no wire on its own Metal1.
proc eco_decap_gaps {masters margin pitch} {
  set db [ord::get_db]
  set dbu [$::eco_block getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  set pitch [expr {round($pitch * $dbu)}]
  set blockers {}
  foreach blockage [$::eco_block getBlockages] {
    lappend blockers [$blockage getBBox]
  }
  set rows [dict create]
  set spans [dict create]
  foreach row [$::eco_block getRows] {
    set y [[$row getBBox] yMin]
    dict set rows $y $row
    dict set spans $y {}
  }
  foreach inst [$::eco_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend blockers $box
      continue
    }
    if {[dict exists $spans [$box yMin]]} {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set count 0
  set serial 0
  set area 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set height [$master getHeight]
    dict for {y row} $rows {
      set rbox [$row getBBox]
      set site [[$row getSite] getWidth]
      set x0 [$rbox xMin]
      set taken [lsort -integer -index 0 [dict get $spans $y]]
      lappend taken [list [$rbox xMax] [$rbox xMax]]
      set cursor $x0
      foreach span $taken {
        lassign $span left right
        set start [expr {$cursor + $margin}]
        set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
        set stop [expr {$left - $margin}]
        while {$start + $width <= $stop} {
          set clear 1
          foreach b $blockers {
            if {$start < [$b xMax] && $start + $width > [$b xMin] && $y < [$b yMax] && $y + $height > [$b yMin]} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            break
          }
          while {[$::eco_block findInst eco_decap_$serial] ne "NULL"} {
            incr serial
          }
          set inst [odb::dbInst_create $::eco_block $master eco_decap_$serial]
          $inst setOrient [$row getOrient]
          $inst setLocation $start $y
          $inst setPlacementStatus PLACED
          dict lappend spans $y [list $start [expr {$start + $width}]]
          incr count
          set area [expr {$area + $width * $height}]
          set start [expr {$start + max($width, $pitch)}]
        }
        set cursor [expr {max($cursor, $right)}]
      }
    }
  }
  global_connect
  puts [format "eco: %d decap cells in wide gaps, %.0f um2" $count [expr {$area / double($dbu * $dbu)}]]
}
if {[env_var_exists_and_non_empty ECO_DECAP_CELLS]} {
  eco_decap_gaps $::env(ECO_DECAP_CELLS) $::env(ECO_DECAP_MARGIN) $::env(ECO_DECAP_PITCH)
  check_placement -verbose
}

set after_nets [eco_net_signatures]
set changed 0
foreach net [$::eco_block getNets] {
  set name [$net getName]
  if {![dict exists $after_nets $name]} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [dict get $after_nets $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[env_var_exists_and_non_empty ECO_CLEAR_NDR] && [$net getNonDefaultRule] ne "NULL"} {
      puts "eco: [$net getName] leaves its non-default rule"
      $net setNonDefaultRule NULL
    }
    incr changed
  }
}
incr changed $rerouted
puts "eco: $changed nets to route again"

# At the top the incremental route reworks the routed spine's own congestion, one clock net's
# non-default rule at a time (run T7's first try: 11 nets in 25 minutes), so with ECO_GRT_ITERATIONS
# it stops after that many rounds, and the router settles what congestion is left.
set grt_args {}
if {[env_var_exists_and_non_empty ECO_GRT_ITERATIONS]} {
  set grt_args [list -allow_congestion -congestion_iterations $::env(ECO_GRT_ITERATIONS)]
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1] $additional_args]
# A round that changed nothing (hold already met in its mode) keeps the routing as it is, unless
# a block's abstract was replaced, whose new obstructions can cut wires, or a repair that was
# tried and undone left a net without its wire (run T11's last round).
if {$changed > 0 || [env_var_exists_and_non_empty ECO_MACRO_LEF] || ![design_is_routed]} {
  log_cmd detailed_route {*}$route_args
}
# Antennas left after routing get diodes of their own (edit_antennas of ECO_EDIT_TCL), placed by
# the legaliser with every other cell held, and their nets are routed again, as a round's
# changes are. Each pass can leave new violations on the rerouted nets (run T10's first round: 17
# nets with a diode, then 10 others over the ratio).
set round 0
while {[env_var_exists_and_non_empty ECO_DIODE_ROUNDS] && $round < $::env(ECO_DIODE_ROUNDS)} {
  set known [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set known [$inst getName] 1
  }
  log_cmd global_route -start_incremental
  set diodes [edit_antennas]
  set held {}
  foreach inst [$::eco_block getInsts] {
    if {[dict exists $known [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {$diodes} {
    log_cmd detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::eco_block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_diodes.rpt {*}$grt_args
  if {!$diodes} {
    break
  }
  log_cmd detailed_route {*}$route_args
  incr round
}

# router violations left
# At the top the router ended run T7's first round with about 50 shorts where the rerouted long
# nets cross the spine's centre, so with ECO_DRC_ROUNDS set the nets named in its report lose
# their wires and are routed again from new guides.
set round 0
while {[env_var_exists_and_non_empty ECO_DRC_ROUNDS] && $round < $::env(ECO_DRC_ROUNDS)} {
  set cleared 0
  foreach name [eco_violation_nets $::env(REPORTS_DIR)/5_eco_drc.rpt] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  if {!$cleared} {
    break
  }
  puts "eco: $cleared nets in router violations to route again"
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_drc.rpt {*}$grt_args
  log_cmd detailed_route {*}$route_args
  incr round
}

set round 0
while {[check_antennas] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# metal-only changes to the power grid, once every signal is routed
if {[env_var_exists_and_non_empty ECO_PDN_TCL]} {
  source $::env(ECO_PDN_TCL)
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  log_cmd detailed_route {*}$route_args
}
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set flow_sdc [expr {[env_var_exists_and_non_empty ECO_FLOW_SDC] ? $::env(ECO_FLOW_SDC) : "$::env(RESULTS_DIR)/5_route_in.sdc"}]
file copy -force $flow_sdc $::env(RESULTS_DIR)/5_route.sdc
