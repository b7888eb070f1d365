set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set band [expr {40 * [$block getDbUnitsPerMicron]}]

# scan flops in a serpentine over bands of 40 um
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# cut into equal chains
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_CHAIN_OFFSET)] ? $::env(SCAN_CHAIN_OFFSET) : 0}]
set length [expr {([llength $flops] + $chains - 1) / $chains}]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set members [lmap entry [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {lindex $entry 2}]

  # a chain that ended on a synchronizer's first stage would sample the raw input in shift
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  # each chain starts and ends in a buffer at its port
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous
  $in_buffer setLocation {*}[[lindex $members 0] getLocation]
  $in_buffer setPlacementStatus PLACED

  foreach flop $members {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the RTL ties the scan output low: drop the tie cell and its port buffer
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$driver findITerm A] ne "NULL"} {
      set tied [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      set driver [[lindex [$tied getITerms] 0] getInst]
    }
    if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $driver
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $port_net
  $out_buffer setLocation {*}[[lindex $members end] getLocation]
  $out_buffer setPlacementStatus PLACED
  puts "scan chain $chain stitched"
}
