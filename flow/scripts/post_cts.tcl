# Port delays count from the mean clock arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
source $::env(XPIC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# repair buffers join the supply nets only here, since the flow connects them again only at the end
global_connect
