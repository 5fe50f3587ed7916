# the flow's settings with the die one row taller than the frozen outline
source flow/settings.tcl
set die_area {0 0 2681.28 1916.46}
