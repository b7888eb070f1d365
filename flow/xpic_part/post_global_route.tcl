# The stage's repair times its buffers before legalisation, which spreads the rebuffer chains that it
# strings on the side paths of high-fanout control nets. The repair runs again on the legalised and
# routed layout to win that back.
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

source $::env(XPIC_ROOT)/flow/scripts/post_global_route.tcl
