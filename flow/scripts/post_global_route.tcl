# the stock repair works at the rule's own ratio, and long nets broke it again after detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
