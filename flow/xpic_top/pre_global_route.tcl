source $::env(XPIC_ROOT)/flow/scripts/global_route_layers.tcl
source $::env(XPIC_ROOT)/flow/xpic_top/partition_antennas.tcl
