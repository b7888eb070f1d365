# ECO round on a routed database (make part-eco, top-eco), with sign-off's parasitics of it.
# Nets that a change created or touched carry no extracted parasitics in this session, so the
# repair sees them without wire load, and the final report's extraction judges the result.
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
foreach script $::env(ECO_GRT_TCL) {
  source $script
}
set ::eco_block [ord::get_db_block]

# A hardened block's final abstract may obstruct more than the one the level was routed on, so its
# obstructions join the master's before the repair, and the router clears any wire inside them.
proc eco_macro_obstructions {lef} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set master NULL
  set in_obs 0
  set added 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [$db findMaster [lindex $words 1]] }
      OBS { set in_obs 1 }
      END { if {$in_obs && [llength $words] == 1} { set in_obs 0 } }
      LAYER { if {$in_obs} { set layer [$tech findLayer [lindex $words 1]] } }
      RECT {
        if {$in_obs && $master ne "NULL"} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          odb::dbBox_create $master $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
          incr added
        }
      }
    }
  }
  close $file
  puts "eco: $added obstructions from $lef"
}
if {[env_var_exists_and_non_empty ECO_MACRO_LEF]} {
  eco_macro_obstructions $::env(ECO_MACRO_LEF)
}

proc eco_report {stage} {
  puts "eco $stage:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators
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
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $far -location [list $x $y] \
      -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
    set buffer [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "eco clock slew: $count buffers"
}

eco_report before

# Filler goes, so that new and larger cells find room; decap stays where it is.
set fillers 0
foreach inst [$::eco_block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers filler cells removed"

set before_nets [eco_net_signatures]
set before_cells [dict create]
foreach inst [$::eco_block getInsts] {
  dict set before_cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

log_cmd global_route -start_incremental

# a round for another mode reads its constraints as 5_route_in.sdc and names the flow's in ECO_FLOW_SDC
set repairs [expr {[env_var_exists_and_non_empty ECO_REPAIRS] ? $::env(ECO_REPAIRS) : "design clock setup hold"}]
if {"design" in $repairs} {
  set_max_capacitance $::env(ECO_MAX_CAP) [current_design]
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  eco_report "after repair_design"
}
if {"clock" in $repairs} {
  eco_clock_slew $::env(ECO_CLOCK_SLEW)
}
if {"setup" in $repairs} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  eco_report "after setup repair"
}
if {"hold" in $repairs} {
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_report "after hold repair"
}

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]
      && [dict get $before_cells $name] eq "[[$inst getMaster] getName] [$inst getLocation]"
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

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
    incr changed
  }
}
puts "eco: $changed nets to route again"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1] $additional_args]
log_cmd detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set flow_sdc [expr {[env_var_exists_and_non_empty ECO_FLOW_SDC] ? $::env(ECO_FLOW_SDC) : "$::env(RESULTS_DIR)/5_route_in.sdc"}]
file copy -force $flow_sdc $::env(RESULTS_DIR)/5_route.sdc
