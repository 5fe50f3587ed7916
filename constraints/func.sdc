set clk_period 8.333
source constraints/func_mode.sdc
