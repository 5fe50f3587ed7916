# core and ring clock crossings
# The two clocks have no phase relation and every crossing is synchronized, so only the wire and logic delay between the domains is bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded for the same reason as the crossing into the ring domain.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation, while setup stays bounded above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation, while setup stays bounded above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
