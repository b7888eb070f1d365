# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and south margin
# Metal1 rails and Metal5 straps reach TopMetal1 in the spine and the margin, and TopMetal2 crosses the
# whole die. TopMetal2 lines are 10 um wide, so each pair keeps 10 um apart.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width 1.6 -pitch 45.36 -offset 10.0
add_pdn_stripe -grid top -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 40.0 -offset 5.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 5.0
# Four columns of cuts keep the rail stacks to 1.5 um, so Metal2 and Metal4 pass beside each strap.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, joined from TopMetal2 alone.
# The keep-out is half a channel high, so no Metal5 or TopMetal1 strap enters the channels.
define_pdn_grid -name partition -macro -cells xpic_part -voltage_domains CORE -halo {4.8 13.23 4.8 13.23}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
