source $::env(XPIC_ROOT)/constraints/xpic_top.func.sdc

# The flow leaves both test controls free, so that shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
