set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift runs with both test controls high. The partition does not read test_mode, and scan_en is left
# free, since no other mode times it. The functional paths that its low value selects are then timed
# at the shift period too.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views give A_DOUT a max capacitance of 6.4e-14 pF, a unit slip for 64 fF that no cell
# meets, so these pins are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# every port at half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.50 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
