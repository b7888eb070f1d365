# Placed clock trunk: from the corner pin along the south margin to the spine, up the spine to the
# centre, then an H to the four partition clock pins. The spine's own tree hangs from the centre and
# is built by the tree builder on the nets listed in CTS_ARGS, so the trunk is not buffered again.
# A later step (clock_balance.tcl) delays the spine's tree to the partitions' latency.

proc xpic_trunk_chain {net points name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    xpic_trunk_place $buffer $x $y
    set net $output
    incr index
  }
  return $net
}

# Trunk buffers sit in the south margin, which a blockage keeps free of other cells, so each one is
# put on a row and site by hand and held there.
proc xpic_trunk_place {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set column [expr {[$box xMin] + int(($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $column [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "clock trunk: no row at $x $y"
}

proc xpic_trunk_points {x0 y0 x1 y1 pitch} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $pitch)))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / $count}]
    lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  return $points
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(CLOCK_TRUNK_PITCH) * $dbu}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# partitions and the spine between them
set partitions {}
set west_edge [$die xMin]
set east_edge [$die xMax]
set south_top [$die yMin]
set north_bottom [$die yMax]
set lowest [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  set lowest [expr {min($lowest, [$box yMin])}]
  if {[$box xMin] + [$box xMax] < 2 * $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set centre_x [expr {($west_edge + $east_edge) / 2}]
set centre_y [expr {($south_top + $north_bottom) / 2}]
set margin_y [expr {([[$block getCoreArea] yMin] + $lowest) / 2}]

# sinks come off the port net
set clk [$block findNet clk]
set partition_pins {}
set spine_pins {}
foreach iterm [$clk getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
}
foreach iterm [concat $partition_pins $spine_pins] {
  $iterm disconnect
}

# The blockage that kept the south margin free during placement would fail the trunk's row checks,
# so it goes once the trunk takes the margin.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# trunk along the south margin and up the spine
set port [lindex [$clk getBTerms] 0]
set port_x [[$port getBBox] xMin]
set points [list [list [expr {$port_x + 20 * $dbu}] $margin_y]]
lappend points {*}[xpic_trunk_points [lindex $points 0 0] $margin_y $centre_x $margin_y $pitch]
lappend points {*}[xpic_trunk_points $centre_x $margin_y $centre_x $centre_y $pitch]
set centre_net [xpic_trunk_chain $clk $points clk_trunk]

# H to the partition pins, one vertical branch a pair
foreach side {south north} {
  set pins {}
  foreach iterm $partition_pins {
    set pin_y [[$iterm getBBox] yMin]
    if {($side eq "south") == ($pin_y < $centre_y)} {
      lappend pins $iterm
      set branch_y $pin_y
    }
  }
  set branch [xpic_trunk_chain $centre_net [xpic_trunk_points $centre_x $centre_y $centre_x $branch_y $pitch] clk_h_$side]
  foreach iterm $pins {
    $iterm connect $branch
  }
  puts "clock trunk: $side branch drives [llength $pins] partition pins"
}

# root of the spine's own tree at the centre
set spine_net [xpic_trunk_chain $centre_net [list [list $centre_x [expr {$centre_y + 10 * $dbu}]]] clk_spine]
foreach iterm $spine_pins {
  $iterm connect $spine_net
}
puts "clock trunk: [llength $points] buffers to the centre, [llength $spine_pins] spine sinks"

# the tree builder takes the spine's root net and every gated net behind it
set tree_nets [list [$spine_net getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_BASE_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "clock trunk: tree on [llength $tree_nets] nets"

detailed_placement
global_connect
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_h_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
