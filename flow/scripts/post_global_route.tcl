# the stock repair works at the rule's own ratio, and long nets broke it again after detailed routing
# (ANTENNA_RATIO_MARGIN, percent, 30 unless the level sets it)
set margin [expr {[env_var_exists_and_non_empty ANTENNA_RATIO_MARGIN] ? $::env(ANTENNA_RATIO_MARGIN) : 30}]
repair_antennas -iterations 5 -ratio_margin $margin
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
