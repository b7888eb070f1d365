# The spine keeps the floorplan's layer reductions and lets clock nets use every layer. With the
# partition's larger reductions, or with its clock nets on Metal4 and up, the centre of the spine
# overflowed (run T3).
source $::env(XPIC_ROOT)/flow/xpic_top/partition_antennas.tcl

source $::env(XPIC_ROOT)/flow/xpic_top/global_route_layers.tcl
