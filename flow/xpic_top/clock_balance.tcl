# The spine's tree is balanced to the partitions at the slow corner. A partition register is clocked at
# the arrival on its clock pin plus the mean of the clock tree paths in its timing view, and delay
# cells at the root of whichever side is early bring the two means within half a cell.

proc xpic_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc xpic_view_latency {lib} {
  set text [read [open $lib]]
  set start [string first {pin("clk")} $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell $::env(CLOCK_BALANCE_CELL)
set view_latency [xpic_view_latency $::env(PART_VIEWS)/xpic_part_slow.lib]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set spine_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set name [get_full_name $pin]
  if {![string match u_part* $name] && ![string match spare_* $name]} {
    lappend spine_pins $pin
  }
}
set partition_pins [get_pins u_part*/clk]

set spine_root [[$block findInst clk_spine_0] findITerm X]
set spine_net [[$spine_root getNet] getName]
set branch_pins {}
foreach side {south north} {
  lappend branch_pins clk_h_${side}_0/A
}
set root [[$block findInst clk_spine_0] getLocation]
set index 0
while {1} {
  set spine [xpic_mean_arrival $spine_pins]
  set partitions [expr {[xpic_mean_arrival $partition_pins] + $view_latency}]
  set gap [expr {$partitions - $spine}]
  puts [format "clock balance: spine %.3f ns, partition registers %.3f ns, gap %.3f ns" $spine $partitions $gap]
  if {$index > 0 && abs($gap) < $step / 2} {
    break
  }
  if {$index >= $::env(CLOCK_BALANCE_LIMIT)} {
    puts "clock balance: stopped at $index delay cells"
    break
  }
  if {$gap > 0} {
    insert_buffer -buffer_cell $delay_cell -net $spine_net -location [list [expr {[lindex $root 0] / double($dbu)}] [expr {[lindex $root 1] / double($dbu)}]] \
      -buffer_name clk_balance_spine_$index -net_name clk_balance_spine_${index}_net
  } else {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $branch_pins] -location [list [expr {[lindex $root 0] / double($dbu)}] [expr {[lindex $root 1] / double($dbu)}]] \
      -buffer_name clk_balance_partition_$index -net_name clk_balance_partition_${index}_net
    set branch_pins [list clk_balance_partition_$index/A]
  }
  estimate_parasitics -placement
  set after [expr {[xpic_mean_arrival $partition_pins] + $view_latency - [xpic_mean_arrival $spine_pins]}]
  set step [expr {abs($gap - $after)}]
  incr index
}

detailed_placement
global_connect
