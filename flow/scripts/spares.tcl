# Spare-cell clusters on a regular grid over the core, ahead of the clock tree, so that a metal-only
# change can find a scan flop, a mux, a NAND2, a NOR2 and two inverters within the grid pitch of any
# cell. Every input is tied low and the cells are kept from repair; the flop is left free, since a
# dont_touch flop stops the tree builder. Points deep inside a macro or
# a placement blockage, or far from any row, are skipped, since no cell is there.
#
# SPARE_PITCH (um, default 90) sets the grid. The names start with spare_ so that the layout
# checks and a later change can find them.

proc xpic_spare_blocked {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc xpic_spare_near_row {x y reach} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx <= $reach && $dy <= $reach} {
      return 1
    }
  }
  return 0
}

proc xpic_spare_clusters {} {
  set pitch_um [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 90}]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {int($pitch_um * $dbu)}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]

  set kinds {
    flop sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}
    mux sg13g2_mux2_1 {A0 A1 S}
    nand sg13g2_nand2_1 {A B}
    nor sg13g2_nor2_1 {A B}
    inva sg13g2_inv_1 {A}
    invb sg13g2_inv_1 {A}
  }
  foreach {kind cell pins} $kinds {
    if {[$db findMaster $cell] eq "NULL"} {
      error "spares: cell $cell not found"
    }
  }
  set tie_master [$db findMaster sg13g2_tielo]

  # a point on a macro moves to its nearest edge when that is within half a pitch
  set margin [expr {int(3 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  # hard placement blockages, and points with no row within half a pitch, take no cluster
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }

  set count 0
  set nx [expr {int(($x1 - $x0) / $pitch)}]
  set ny [expr {int(($y1 - $y0) / $pitch)}]
  set sx [expr {$x0 + (($x1 - $x0) - ($nx - 1) * $pitch) / 2}]
  set sy [expr {$y0 + (($y1 - $y0) - ($ny - 1) * $pitch) / 2}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {$sx + $i * $pitch}]
      set y [expr {$sy + $j * $pitch}]
      set covered 0
      foreach box $macros {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set candidates [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $candidates] 0] distance edge_x edge_y
        if {$distance <= $pitch / 2} {
          set x $edge_x
          set y $edge_y
        } else {
          set covered 1
        }
        break
      }
      if {$covered || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      if {[xpic_spare_blocked $x $y $blockages] || ![xpic_spare_near_row $x $y [expr {$pitch / 2}]]} {
        continue
      }
      set prefix spare_${i}_${j}
      # two tie cells, so that no tie drives more than the library's fanout of 8
      set ties {}
      foreach t {0 1} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$t]
        set net [odb::dbNet_create $block ${prefix}_lo$t]
        [$tie findITerm L_LO] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ties $net
      }
      set k 0
      foreach {kind cell pins} $kinds {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
        foreach pin $pins {
          [$inst findITerm $pin] connect [lindex $ties [expr {$k % 2}]]
          incr k
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      incr count
    }
  }
  puts "spares: $count clusters at a pitch of $pitch_um um"
}

xpic_spare_clusters
detailed_placement
check_placement -verbose

# global_connect skips dont_touch cells, so the supplies are joined first
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
