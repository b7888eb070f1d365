# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and south margin: Metal1 rails, Metal5 and TopMetal1 straps; TopMetal2 across the die
# TopMetal2 lines are 10 um wide, so each pair keeps 10 um apart.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width 1.6 -pitch 45.36 -offset 10.0
add_pdn_stripe -grid top -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 40.0 -offset 5.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins
# The keep-out spans half a channel, so no Metal5 or TopMetal1 strap enters the channels.
define_pdn_grid -name partition -macro -cells xpic_part -voltage_domains CORE -halo {4.8 14.0 4.8 14.0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
