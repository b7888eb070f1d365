# Hand edit of the partition's fifth ECO round (ECO_EDIT_TCL, run P11): a gap between SRAMs that
# the floorplan set side by side.
#
# The floorplan (flow/floorplan/partition.py) abuts the two SRAMs of each row. In the kit's layout
# of RM_IHPSG13_1P_256x48_c2_bm_bist, Metal1 ends 0.06 um inside the outline and Metal3 and NWell
# reach it, so two such SRAMs side by side break M1.b (0.12 um against 0.18 um) along their shared
# edge and join their Metal3 and NWell there. The partition's own sign-off run does not see this,
# since it does not look inside the kit's SRAMs; the top's run, which reads them flat, found 202
# M1.b markers a partition (run T15 with P7).
#
# The SRAM on the east of each such pair moves east until ECO_EDIT_SRAM_GAP um lie between the two.
# With 1.92 um, four Metal2 tracks, its pins stay on their tracks and the PWell between the two
# NWells is wider than NW.b1's 1.8 um. The rows east of the SRAMs start 2.24 um beyond them, so
# no cell stands in the way. Its macro grid follows: the Via4 arrays on its Metal4 supply pins
# move with it, and its Metal5 stripes grow by the same length to the east, so that they still
# meet the TopMetal1 vias where those stand. Its signal nets are routed again, as the round does
# for every net whose pins moved.

proc edit_sram_gap {gap_um} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set macros {}
  foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $inst [[$inst getBBox] xMin]]
    }
  }
  set macros [lsort -integer -index 1 $macros]
  set moved 0
  foreach east_entry $macros {
    set east [lindex $east_entry 0]
    set eb [$east getBBox]
    set shift 0
    foreach west_entry $macros {
      set west [lindex $west_entry 0]
      if {$west eq $east} {
        continue
      }
      set wb [$west getBBox]
      # a western neighbour in the same rows, closer than the gap
      if {[$wb xMin] < [$eb xMin] && [$wb yMax] > [$eb yMin] && [$wb yMin] < [$eb yMax]
          && [$eb xMin] - [$wb xMax] < $gap} {
        set shift [expr {max($shift, $gap - ([$eb xMin] - [$wb xMax]))}]
      }
    }
    if {$shift == 0} {
      continue
    }
    edit_move_macro $east $shift
    incr moved
  }
  puts "eco edit: $moved SRAMs moved east to leave [format %.2f $gap_um] um beside their neighbours"
  if {$moved == 0} {
    puts "eco edit: no SRAM was closer than the gap to its neighbour"
  }
}

proc edit_move_macro {inst shift} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set vias 0
  set stripes 0
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set redo {}
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] < $x0 || [$sbox xMax] > $x1 || [$sbox yMin] < $y0 || [$sbox yMax] > $y1} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "Metal4"} {
            continue
          }
          lassign [$sbox getViaXY] x y
          lappend redo [list via $via [expr {$x + $shift}] $y [$sbox getWireShapeType]]
          incr vias
        } elseif {[[$sbox getTechLayer] getName] eq "Metal5"} {
          lappend redo [list stripe [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [expr {[$sbox xMax] + $shift}] \
            [$sbox yMax] [$sbox getWireShapeType] [$sbox getDirection]]
          incr stripes
        } else {
          continue
        }
        odb::dbSBox_destroy $sbox
      }
      foreach entry $redo {
        if {[lindex $entry 0] eq "via"} {
          lassign $entry kind via x y type
          odb::dbSBox_create $swire $via $x $y $type
        } else {
          lassign $entry kind layer xa ya xb yb type direction
          odb::dbSBox_create $swire $layer $xa $ya $xb $yb $type $direction
        }
      }
    }
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  puts [format "eco edit: %s east by %.2f um to %.2f um, %d Via4 arrays moved and %d Metal5 stripes grown" \
    [$inst getName] [expr {$shift / double($dbu)}] [expr {($x + $shift) / double($dbu)}] $vias $stripes]
}

edit_sram_gap $::env(ECO_EDIT_SRAM_GAP)
global_connect
