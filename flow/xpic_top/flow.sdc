source $::env(XPIC_ROOT)/constraints/xpic_top.func.sdc

# The flow leaves both test controls free, so that shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Sign-off times the test controls in the shift mode alone, where the block keeps half of the 40 ns
# period after their input delay. These bounds give the flow the same 20 ns after the functional
# input delay, in place of setup at this period.
set shift_period 40.0
set shift_bound [expr {0.50 * $period + 0.50 * $shift_period}]
set_max_delay $shift_bound -from [get_ports scan_en]
set_max_delay $shift_bound -ignore_clock_latency -from [get_ports test_mode]

# test_mode is static during a test, and sign-off cuts its hold
set_false_path -hold -from [get_ports test_mode]
