set clk_period 8.333
source constraints/capture_mode.sdc
