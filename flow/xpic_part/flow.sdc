source $::env(XPIC_ROOT)/constraints/xpic_part.func.sdc

# The flow leaves both test controls free, so that shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Sign-off times scan_en in the shift mode alone, where the block keeps half of the 40 ns period
# after its input delay. This bound gives the flow the same 20 ns after the functional input delay,
# in place of setup at this period. test_mode drives nothing here.
set shift_period 40.0
set_max_delay [expr {0.50 * $period + 0.50 * $shift_period}] -from [get_ports scan_en]
