# A net that shares its name with a cell makes the written netlist illegal. Run T3's trunk nets
# were named after their buffers, so such nets take a suffix before the final database is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final names: $renamed nets renamed"
