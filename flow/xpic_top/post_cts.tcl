source $::env(XPIC_ROOT)/flow/xpic_top/clock_balance.tcl
source $::env(XPIC_ROOT)/flow/scripts/post_cts.tcl
