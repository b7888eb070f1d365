set period 8.333
create_clock -name clk -period $period [get_ports clk]

# The control clock is clk through the gate in the spine, which opens on every other cycle, so it keeps
# the first high phase of clk in each pair. The clock is created on the gate's output pin.
create_generated_clock -name clk_ctrl -source [get_ports clk] -edges {1 2 5} [get_pins *u_ctrl_clock*/GCLK]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memory test mode runs with both test controls low, as in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fft input
set budget [expr {0.40 * $period}]
set fft_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$outside -max $budget $fft_inputs
set_input_delay {*}$outside -min 0.0 $fft_inputs
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# demapper output
set budget [expr {0.45 * $period}]
set demapper_outputs [get_ports -filter "direction == output" out_*]
set_output_delay {*}$outside -max $budget $demapper_outputs
set_output_delay {*}$outside -min 0.0 $demapper_outputs
set_input_delay {*}$outside -max $budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# axi4-lite on the control clock
set control_outside [at_mean_arrival clk_ctrl]
set budget [expr {0.50 * 2 * $period}]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$control_outside -max $budget $axi_inputs
set_input_delay {*}$control_outside -min 0.0 $axi_inputs
set_output_delay {*}$control_outside -max $budget $axi_outputs
set_output_delay {*}$control_outside -min 0.0 $axi_outputs

# resets, test access, scan and control phase
set budget [expr {0.50 * $period}]
set test_inputs [get_ports {rst_n ctrl_rst_n wsp_rst_n wsp_en wsp_select_wir wsp_capture wsp_shift wsp_update wsp_si scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {ctrl_phase wsp_so scan_out[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
