source $::env(XPIC_ROOT)/constraints/xpic_top.func.sdc

# The flow leaves both test controls free, so that shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en and test_mode constant in every mode, so no path from these ports is ever
# timed there. Left free here, their own hold checks against the spine's late clock drew 908 delay
# buffers into the control block in run T3 without closing; the scan inputs' hold stays timed.
set_false_path -hold -from [get_ports {scan_en test_mode}]
