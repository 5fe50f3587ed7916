set clk_period 40.0
source constraints/clocks.sdc

# shift mode holds test mode and the scan enable on
set_case_analysis 1 [get_ports {test_mode scan_en}]

set sample_budget 20.0
set noise_budget 20.0
set output_budget 20.0
set ring_budget 20.0
set test_budget 20.0
source constraints/ports.sdc

# memory test and reset ports
set_input_delay {*}$core_outside -max $test_budget [get_ports {bist_start bist_mode rst_n}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {bist_start bist_mode rst_n}]
set_output_delay {*}$core_outside -max $test_budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_fail}]
set_input_delay {*}$ring_outside -max $test_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

source constraints/crossings.sdc
