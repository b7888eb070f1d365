# placed timing of one mode at the slow corner, before the clock tree
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(SRAM_VIEWS)

read_db $::env(LAYOUT_ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob -nocomplain $views/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
foreach lib [split $::env(EXTRA_LIBS) " "] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

source $platform/setRC.tcl
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

puts "mode $::env(MODE) worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts "mode $::env(MODE) total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
puts "mode $::env(MODE) worst hold slack [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 3 -format end
