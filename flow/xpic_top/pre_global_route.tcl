# The spine keeps the floorplan's layer reductions and lets clock nets use every layer. With the
# partition's larger reductions, or with its clock nets on Metal4 and up, the centre of the spine
# overflowed (run T3).
source $::env(XPIC_ROOT)/flow/xpic_top/partition_antennas.tcl

# After the repairs at global route, one Metal gcell in the spine's centre overflowed by one track
# at a reduction of 0.15 (incremental route, GRT-0116); the router works from 0.10 here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
