# supply taps
# Each rail gets three taps on the north edge and three on the south, over the west partitions, the
# spine and the east partitions. They sit on the outermost TopMetal2 straps that cross the partitions,
# so the partitions draw their current straight down.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set topmetal2 [$tech findLayer TopMetal2]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

set west_edge [$die xMin]
set east_edge [$die xMax]
set partition_bottom [$die yMax]
set partition_top [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
  set partition_top [expr {max($partition_top, [$box yMax])}]
}
set tap_columns [list \
  [expr {([$die xMin] + $west_edge) / 2}] \
  [expr {($west_edge + $east_edge) / 2}] \
  [expr {($east_edge + [$die xMax]) / 2}]]
set tap_length [expr {20 * $scale}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] == $topmetal2} {
        lappend straps $wire
      }
    }
  }
  set south_strap {}
  set north_strap {}
  foreach wire $straps {
    if {[$wire yMin] >= $partition_bottom && ($south_strap eq {} || [$wire yMin] < [$south_strap yMin])} {
      set south_strap $wire
    }
    if {[$wire yMax] <= $partition_top && ($north_strap eq {} || [$wire yMax] > [$north_strap yMax])} {
      set north_strap $wire
    }
  }
  if {$south_strap eq {} || $north_strap eq {}} {
    utl::error FLW 1 "no TopMetal2 strap of $net_name crosses the partitions"
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach strap [list $south_strap $north_strap] {
    foreach column $tap_columns {
      set x0 [expr {round(($column - $tap_length / 2) / 5.0) * 5}]
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin $topmetal2 $x0 [$strap yMin] [expr {$x0 + $tap_length}] [$strap yMax]
    }
  }
}
