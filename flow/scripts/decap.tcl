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
