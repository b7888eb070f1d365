# The partition abstract carries no antenna values, so a net that crosses its edge can break the rule
# in the merged GDS while check_antennas passes. Each partition input gets a diode beside its pin,
# and each gate that a partition output drives gets one beside its input.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc xpic_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode partition_antenna_$count]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr count
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      xpic_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          xpic_diode $net $x $y
        }
      }
    }
  }
}
puts "partition antennas: $count diodes"

detailed_placement
check_placement -verbose
global_connect
