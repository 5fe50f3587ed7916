# the 133 MHz grade
set clk_period 7.5
source constraints/bist_mode.sdc
