set clk_period 8.333
source constraints/bist_mode.sdc
