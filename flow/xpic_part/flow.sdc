source $::env(XPIC_ROOT)/constraints/xpic_part.func.sdc

# The flow leaves both test controls free, so that shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The test controls are constant in functional mode and timed at the 40 ns shift period in sign-off,
# so their setup at this period is not repaired. Hold is.
set_false_path -setup -from [get_ports {test_mode scan_en}]
