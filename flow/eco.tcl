set previous 10_route
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# timing on the routed layout's corner parasitics
foreach scene [get_scenes] {
    puts "eco before: [get_name $scene]"
    report_checks -scenes [get_name $scene] -path_delay min_max -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min

# room for new cells
# Only plain fill comes out. The decap stays where it was placed before the first detailed route.
set removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "eco: $removed fill cells removed"

# repair of the last violations
# At a hold margin of 0.1 ns the first layout at 7.5 ns read +0.0896 ns at fast after the ECO's own routing and
# the final extraction, 1 ps over the +0.089 ns floor, at the port-B read banks' scan inputs, which the bank's
# branch now clocks a leaf later.
set hold_margin 0.115
global_route -start_incremental
source flow/read_banks.tcl
report_read_banks $block
balance_read_banks $block
repair_design_all_nets
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/test_points.tcl
observe_retap $block
detailed_placement
global_route -end_incremental

# route the changes
set diode sg13g2_antennanp
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/11_eco_drc.rpt]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_route {*}$route_options
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $results/11_eco_routed.odb

# The timing after the change is reported by the final timing stage, on the open extractor's corner parasitics.
