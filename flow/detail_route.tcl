set previous 9_cts
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# global route
# Pin access and the rails crowd Metal2 and Metal3, where detailed routing slows down most, so they keep the most room.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -congestion_report_file $results/10_congestion.rpt

# repair on the global routes
set hold_margin 0.1
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
source flow/test_points.tcl
observe_retap $block
detailed_placement
global_route -end_incremental

# antennas
set diode sg13g2_antennanp
repair_antennas $diode -ratio_margin 30
check_antennas

# decap
# Decap goes in before detailed routing, since IHP's decap cells placed beside finished wires break Metal1 spacing.
# The share is counted in sites, so each cell's weight below is its width in sites.
set decap_share 0.7
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_sites 0
foreach row [$block getRows] {
    incr row_sites [$row getSiteCount]
}
set used_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        incr used_sites [expr {[$master getWidth] / $site_width}]
    }
}
set free_sites [expr {$row_sites - $used_sites}]
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $free_sites}] \
    -cells {sg13g2_decap_8 7 sg13g2_decap_4 4} -net VDD
global_connect

# detailed route
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/10_route_drc.rpt]
detailed_route {*}$route_options

# A net that the router had to reroute can break antenna rules again, so repair and route until none is left.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_route {*}$route_options
}

# plain fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $results/10_route.odb
write_def $results/10_route.def

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/10_route.spef
read_spef $results/10_route.spef
foreach scene [get_scenes] {
    puts "route: [get_name $scene]"
    report_checks -scenes [get_name $scene] -path_delay min_max -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
