# Writes the gate netlist of a placed or routed database for scan simulation, without the cells
# that carry no logic.
read_db $::env(SCAN_ODB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]
        || [string match sg13g2_antenna* $name] || [string match *tap* $name]} {
      lappend physical $name
    }
  }
}

# Verilog gives cells and nets one name space, so a cell named like a net is renamed in this
# session only.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
if {$renamed > 0} {
  puts "$renamed cells named like nets renamed with the suffix _cell"
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "netlist written to $::env(SCAN_NETLIST)"
