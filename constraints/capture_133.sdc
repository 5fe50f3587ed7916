# the 133 MHz grade
set clk_period 7.5
source constraints/capture_mode.sdc
