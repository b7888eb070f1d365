set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift runs with both test controls high, but they are left free here, since no other mode times
# them. The functional paths that their low values select are then timed at the shift period too.

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port at half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.50 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# test_mode is set before a test and held through it, so its hold is cut
set_false_path -hold -from [get_ports test_mode]

# Its settling is bounded instead. The bound counts from the clock edge, with the 20 ns input delay,
# so the block keeps the other half of the shift period.
set_max_delay $period -ignore_clock_latency -from [get_ports test_mode]
