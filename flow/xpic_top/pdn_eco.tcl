set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set supplies [list [$block findNet VDD] [$block findNet VSS]]
set die [$block getDieArea]

proc layer_shapes {decoder wire layer} {
  set shapes {}
  $decoder begin $wire
  set current NULL
  set previous {}
  set width 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set current [$decoder getLayer]
      set width [$current getWidth]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $current eq $layer} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set half [expr {$width / 2}]
        lappend shapes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $previous x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      if {[$via getBottomLayer] eq $current} {
        set current [$via getTopLayer]
      } else {
        set current [$via getBottomLayer]
      }
      set width [$current getWidth]
    } elseif {$op == $odb::dbWireDecoder_RECT && $current eq $layer} {
      # the decoder gives no patch offsets in Tcl, so a patch blocks a square around its point
      lassign $previous x y
      set reach [expr {4 * [$layer getWidth]}]
      lappend shapes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
  }
  return $shapes
}

# wider TopMetal2 straps
# 67.5% of the row pitch stays under the kit's 70% density (TM2.d) and leaves over 5 um between
# straps (TM2.bR)
set tm2_fill 0.675
set tm2_space [expr {5 * $dbu}]
set rows {}
foreach net $supplies {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDX] > [$box getDY]} {
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName] $box]
      }
    }
  }
}
set rows [lsort -integer -index 0 $rows]
set row_pitch [expr {[$die yMax] - [$die yMin]}]
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  if {[lindex $lower 1] ne [lindex $upper 1]} {
    set row_pitch [expr {min($row_pitch, [lindex $upper 0] - [lindex $lower 0])}]
  }
}
set tm2_width [expr {min(int($tm2_fill * $row_pitch), $row_pitch - $tm2_space) / 10 * 10}]
set tm2_count 0
foreach row $rows {
  lassign $row center name box
  if {[$box getDY] >= $tm2_width} continue
  set wire [$box getSWire]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [expr {max([$die yMin], $center - $tm2_width / 2)}]
  set y1 [expr {min([$die yMax], $center + $tm2_width / 2)}]
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire $tm2 $x0 $y0 $x1 $y1 $type
  incr tm2_count
}

# obstacles on TopMetal1
# signals, pins and blocks keep the layer's spacing from new metal, and a strap of the other supply
# keeps half the gap, so both straps can grow into it
set tm1_space [$tm1 getSpacing]
set decoder [odb::dbWireDecoder]
set obstacles {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set space $tm1_space
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $tm1]
    if {$layer_rule ne "NULL"} {
      set space [expr {max($space, [$layer_rule getSpacing])}]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [layer_shapes $decoder $wire $tm1] {
      lappend obstacles [list signal $space {*}$shape]
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} {
        lappend obstacles [list signal $space [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $tm1} {
          lappend obstacles [list signal $space [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list signal $tm1_space [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $tm1} {
    lappend obstacles [list signal $tm1_space [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net $supplies {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$tm1 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      } elseif {[$box getTechLayer] ne $tm1} {
        continue
      }
      lappend obstacles [list [$net getName] $tm1_space [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# obstacles by 50 um column, so each strap reads only its neighbours
set column [expr {50 * $dbu}]
set columns [dict create]
foreach obstacle $obstacles {
  lassign $obstacle owner space ox0 oy0 ox1 oy1
  for {set i [expr {($ox0 - $space) / $column}]} {$i <= ($ox1 + $space) / $column} {incr i} {
    dict lappend columns $i $obstacle
  }
}

# wider TopMetal1 straps
# each vertical strap grows on both sides where the layer is free, to 24 um at most, in pieces at
# least 2 um long so that no edge makes a narrow spur, and every piece spans the strap, so none is
# narrower than the strap itself
set tm1_limit [expr {24 * $dbu}]
set tm1_piece [expr {2 * $dbu}]
set tm1_step [expr {$dbu / 10}]
set tm1_count 0
set tm1_area 0
set straps {}
foreach net $supplies {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1 && [$box getDY] > [$box getDX]} {
        lappend straps [list [$net getName] $box]
      }
    }
  }
}
foreach item $straps {
  lassign $item name strap
  set wire [$strap getSWire]
  set x0 [$strap xMin]
  set x1 [$strap xMax]
  set y0 [$strap yMin]
  set y1 [$strap yMax]
  set room [expr {($tm1_limit - ($x1 - $x0)) / 2}]
  if {$room <= 0} continue
  foreach side {-1 1} {
    if {$side > 0} {
      set reach [expr {min($room, [$die xMax] - $x1)}]
    } else {
      set reach [expr {min($room, $x0 - [$die xMin])}]
    }
    set cuts [list $y0 $y1]
    set blocks {}
    set nearby {}
    if {$side > 0} {
      set first [expr {$x1 / $column}]
      set last [expr {($x1 + 2 * $reach + 2 * $tm1_space) / $column}]
    } else {
      set first [expr {($x0 - 2 * $reach - 2 * $tm1_space) / $column}]
      set last [expr {$x0 / $column}]
    }
    for {set i $first} {$i <= $last} {incr i} {
      if {[dict exists $columns $i]} {
        lappend nearby {*}[dict get $columns $i]
      }
    }
    foreach obstacle [lsort -unique $nearby] {
      lassign $obstacle owner space ox0 oy0 ox1 oy1
      if {$owner eq $name} continue
      if {$oy1 + $space <= $y0 || $oy0 - $space >= $y1} continue
      if {$side > 0} {
        if {$ox1 <= $x1} continue
        set gap [expr {$ox0 - $x1}]
      } else {
        if {$ox0 >= $x0} continue
        set gap [expr {$x0 - $ox1}]
      }
      if {$gap >= 2 * $reach + $space} continue
      if {$owner eq "signal"} {
        set allowed [expr {$gap - $space}]
      } else {
        set allowed [expr {($gap - $space) / 2}]
      }
      set allowed [expr {max(0, $allowed)}]
      set by0 [expr {max($y0, $oy0 - $space)}]
      set by1 [expr {min($y1, $oy1 + $space)}]
      lappend blocks [list $by0 $by1 $allowed]
      lappend cuts $by0 $by1
    }
    set cuts [lsort -integer -unique $cuts]
    set pieces {}
    foreach ya [lrange $cuts 0 end-1] yb [lrange $cuts 1 end] {
      set width $reach
      foreach block_range $blocks {
        lassign $block_range by0 by1 allowed
        if {$by0 < $yb && $by1 > $ya} {
          set width [expr {min($width, $allowed)}]
        }
      }
      lappend pieces [list $ya $yb [expr {$width / $tm1_step * $tm1_step}]]
    }
    # a short spur drops to its wider neighbour's width
    set changed 1
    while {$changed} {
      set changed 0
      set count [llength $pieces]
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pieces $i] ya yb width
        if {$yb - $ya >= $tm1_piece || $width == 0} continue
        set before [expr {$i > 0 ? [lindex $pieces $i-1 2] : 0}]
        set after [expr {$i < $count - 1 ? [lindex $pieces $i+1 2] : 0}]
        set lower [expr {min($width, max($before, $after))}]
        if {$lower < $width} {
          lset pieces $i 2 $lower
          set changed 1
        }
      }
      set merged {}
      foreach piece $pieces {
        if {[llength $merged] > 0 && [lindex $merged end 2] == [lindex $piece 2]} {
          lset merged end 1 [lindex $piece 1]
        } else {
          lappend merged $piece
        }
      }
      set pieces $merged
    }
    foreach piece $pieces {
      lassign $piece ya yb width
      if {$width <= 0} continue
      if {$side > 0} {
        odb::dbSBox_create $wire $tm1 $x0 $ya [expr {$x1 + $width}] $yb STRIPE
      } else {
        odb::dbSBox_create $wire $tm1 [expr {$x0 - $width}] $ya $x1 $yb STRIPE
      }
      incr tm1_count
      set tm1_area [expr {$tm1_area + double($width) * ($yb - $ya)}]
    }
  }
}

puts [format "pdn_eco: %d TopMetal2 straps widened to %.2f um, %d TopMetal1 pieces (%.0f um2) added beside the straps" \
  $tm2_count [expr {double($tm2_width) / $dbu}] $tm1_count [expr {$tm1_area / $dbu / $dbu}]]
