# Decap before detailed routing, where it stays clean of the Metal1 rules that it breaks as filler.
# insert_decap spends a target in the units given with the cells, here the area of a decap_8, and
# puts it where the grid drops most. DECAP_SHARE is the share of the standard-cell area to reach.
set decap_share [expr {[info exists ::env(DECAP_SHARE)] ? $::env(DECAP_SHARE) : 0.07}]
set block [ord::get_db_block]
set db [ord::get_db]
set decap8 [$db findMaster sg13g2_decap_8]
set decap8_area [expr {[$decap8 getWidth] * [$decap8 getHeight]}]

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set target [expr {ceil($decap_share * $cell_area / $decap8_area)}]

analyze_power_grid -net VDD
insert_decap -target_cap $target -cells {sg13g2_decap_8 1 sg13g2_decap_4 0.5}

# Activ density in the wide gaps
# Filler of a decap_8's width holds 3.7 um2 of Activ and the decap 6.4 um2, and with filler alone
# the die stayed under AFil.g's 35%. Every gap that is wide enough gets a decap each GAP_DECAP_PITCH
# um, GAP_DECAP_MARGIN um from both neighbours, so that it meets no pin's Metal1. The cells are
# named like the ECO round's own gap decap, so that the round clears those near its new cells and
# fills the gaps again afterwards.
set gap_master [$db findMaster $::env(GAP_DECAP_CELL)]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(GAP_DECAP_MARGIN) * $dbu)}]
set pitch [expr {round($::env(GAP_DECAP_PITCH) * $dbu)}]
set width [$gap_master getWidth]
set height [$gap_master getHeight]

set blockers {}
foreach blockage [$block getBlockages] {
  lappend blockers [$blockage getBBox]
}
set spans [dict create]
foreach row [$block getRows] {
  dict set spans [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blockers $box
  } elseif {[dict exists $spans [$box yMin]]} {
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set gap_count 0
set serial 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  set x0 [$rbox xMin]
  set x1 [$rbox xMax]
  set y [$rbox yMin]
  set site [[$row getSite] getWidth]
  set taken {}
  foreach span [dict get $spans $y] {
    lassign $span left right
    if {$right > $x0 && $left < $x1} {
      lappend taken $span
    }
  }
  lappend taken [list $x1 $x1]
  set cursor $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    set start [expr {$cursor + $margin}]
    set stop [expr {$left - $margin}]
    while 1 {
      set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      if {$start + $width > $stop} {
        break
      }
      set blocked ""
      foreach b $blockers {
        if {$start < [$b xMax] && $start + $width > [$b xMin] && $y < [$b yMax] && $y + $height > [$b yMin]} {
          set blocked $b
          break
        }
      }
      if {$blocked ne ""} {
        set start [expr {[$blocked xMax] + $margin}]
        continue
      }
      while {[$block findInst eco_decap_$serial] ne "NULL"} {
        incr serial
      }
      set inst [odb::dbInst_create $block $gap_master eco_decap_$serial]
      $inst setOrient [$row getOrient]
      $inst setLocation $start $y
      $inst setPlacementStatus PLACED
      incr gap_count
      set start [expr {$start + max($width, $pitch)}]
    }
    set cursor [expr {max($cursor, $right)}]
  }
}
puts "decap: $gap_count cells in wide gaps"

global_connect
check_placement -verbose

set decap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "decap: %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [expr {$decap_area / 1e6}] [expr {100.0 * $decap_area / $cell_area}] [expr {$cell_area / 1e6}]]
