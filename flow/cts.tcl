set previous 8_spares
source flow/scenes.tcl

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# clock tree
# Liberty's fanout limit of 8 binds clock nets too, so no leaf cluster holds more than eight sinks. The tool's own
# options (a bound on skew, so that the port registers stay near the mean arrival) come from its hook.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/cts.tcl
}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size 8 {*}$tree_options
report_cts

# root buffers at their pins
# Each clock's root buffer is moved to the core edge beside its pin, so that the port's net is a short stub. The
# timing models give the chip a lumped load at the clock pin, which over a long stub reads the chip's driver
# slower than the layout's wires do.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach clock {clk ring_clk} {
    set bterm [$block findBTerm $clock]
    set pin [$bterm getBBox]
    set root [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set master [$root getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    puts "cts: root [$root getName] of $clock moved from [$root getLocation] to $x $y"
    $root setLocation $x $y
    $root setPlacementStatus PLACED
}
detailed_placement

# The SDCs are read again once the tree stands, so that port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_constraints

# each macro and its read data bank on one branch, then the gated banks balanced against the stage they launch
source flow/read_banks.tcl
branch_read_banks $block
detailed_placement
estimate_parasitics -placement
balance_read_banks $block
detailed_placement
estimate_parasitics -placement
report_read_banks $block

# setup and hold repair
# The hold margin covers the gap between these estimates and sign-off's extracted wires, which is widest at the
# SRAM inputs, whose own hold time is about 1 ns at the slow corner.
set hold_margin 0.1
repair_design_all_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# test points back at their pins' nets after the hold repair
source flow/test_points.tcl
observe_retap $block
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene [get_scenes] {
    puts "cts: [get_name $scene]"
    report_checks -scenes [get_name $scene] -path_delay min_max -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_read_banks $block
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/9_cts.odb
write_def $results/9_cts.def
