# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.030 [get_ports m_axis_eq_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# west edge, samples and noise
set_input_delay {*}$core_outside -max $sample_budget [get_ports s_axis_sample_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports s_axis_sample_*]
set_input_delay {*}$core_outside -max $noise_budget [get_ports s_axis_noise_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports s_axis_noise_*]

# east edge, equalized output
set_output_delay {*}$core_outside -max $output_budget [get_ports m_axis_eq_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports m_axis_eq_*]

# north edge, register ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# south edge, scan controls and chains
# chain 7 holds the ring_clk registers, the other chains the clk registers
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
