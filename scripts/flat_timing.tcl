# sign-off derates, whatever the mode's file sets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# slack
foreach {check side} {setup max hold min} {
    record $check [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]
}

# worst paths
set report [file join [file dirname $result_file] paths.rpt]
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
sta::redirect_file_end
close $::results
