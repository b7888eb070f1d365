source $::env(XPIC_ROOT)/constraints/xpic_top.func.sdc

# The flow leaves both test controls free, so that shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en and test_mode constant in every mode, so no path from these ports is ever
# timed there. Left free here, their own hold checks against the spine's late clock drew 908 delay
# buffers into the control block in run T3 without closing; the scan inputs' hold stays timed.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Scan shift times every input from the clock's mean arrival with no delay (constraints/xpic_top.shift.sdc),
# and holds the control registers on the open control-clock gate. Run T6's flow never saw those
# checks under the functional port budgets and left the AXI inputs 0.464 ns short of hold in shift
# at the slow corner, so the flow takes the shift mode's minimum input delays too.
set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay [all_inputs -no_clocks]
