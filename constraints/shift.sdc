set clk_period 40.0
source constraints/clocks.sdc

# shift mode holds test mode on
# scan_en stays free, so that its change between shift and capture is timed.
set_case_analysis 1 [get_ports test_mode]

set sample_budget 20.0
set noise_budget 20.0
set output_budget 20.0
set ring_budget 20.0
set test_budget 20.0
source constraints/ports.sdc

# scan enable
# scan_en feeds the registers of both clocks, so its change is bounded from the port below and not timed against one
# clock. Its hold stays timed against the last shift edge of each clock.
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
# The change must reach every scan enable and memory-enable gate within the half of the shift period that the chip's
# 20 ns budget leaves.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]

# memory test and reset ports
set_input_delay {*}$core_outside -max $test_budget [get_ports {bist_start bist_mode rst_n}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {bist_start bist_mode rst_n}]
set_output_delay {*}$core_outside -max $test_budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_fail}]
set_input_delay {*}$ring_outside -max $test_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

source constraints/crossings.sdc
