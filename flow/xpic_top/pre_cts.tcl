source $::env(XPIC_ROOT)/flow/xpic_top/clock_trunk.tcl
source $::env(XPIC_ROOT)/flow/scripts/spares.tcl
