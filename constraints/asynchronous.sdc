# test and reset ports without a clock
set async_inputs [get_ports {bist_start bist_mode rst_n}]
set status_outputs [get_ports {bist_done bist_fail}]
set_input_delay -clock clk 0.0 $async_inputs
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_output_delay -clock clk 0.0 $status_outputs

# bist_start and bist_mode change at any time and pass a synchronizer, so only their delay to its first stage is bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {bist_start bist_mode}]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports {bist_start bist_mode}]

# The resets assert asynchronously and release through their reset synchronizers, so only their delay is bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to the clock that its synchronizer releases on.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# bist_done and bist_fail are read only after the test has ended and hold still from then on, so their delay is bounded and not timed against a clock.
set_max_delay 20.0 -ignore_clock_latency -to $status_outputs
# A static output has no hold relation to an outside clock.
set_false_path -hold -to [get_ports bist_fail]
# bist_done rises on the edge that sets bist_fail, and a reader may take bist_fail as soon as it sees bist_done, so bist_fail must have settled at its pin when bist_done rises at its pin. The check compares bist_done launched one clk edge after bist_fail, so a margin of one period compares the two on the same edge.
set_data_check -from [get_ports bist_fail] -rise_to [get_ports bist_done] -hold $clk_period

# scan ports outside shift
# scan_in drives only scan data pins, which the registers ignore while scan_en is held low, so its setup is not timed here. Hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
# scan_out is read only in shift mode, so its setup is not timed here. Hold stays timed.
set_false_path -setup -to [get_ports scan_out*]
