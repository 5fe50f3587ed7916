set previous 11_eco_routed
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# capacitance on the last repairs' routes
# The last repairs route their changes around about a thousand new hold cells, and on the first layout at 7.5 ns a
# net of 220 fF came out of them at 358 fF, over the kit's 300 fF, which the repairs had no wires to see. So the
# routed layout is extracted here, and nets over the limit get buffers and a second route. The router's nominal
# extraction reads about 5% over sign-off's nominal one, which sign-off scales by 1.12 at slow, so 10% of the
# limit is kept in hand.
set cap_margin 10
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/11_eco_routed.spef
read_spef $results/11_eco_routed.spef
report_check_types -max_capacitance -violators
set before [llength [$block getInsts]]

foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -cap_margin $cap_margin
read_mode_constraints
detailed_placement
global_route -end_incremental
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/11_eco_drc.rpt]
detailed_route {*}$route_options
set diode sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_route {*}$route_options
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/11_eco_routed.spef
read_spef $results/11_eco_routed.spef
report_check_types -max_capacitance -max_slew -max_fanout -violators
puts "eco capacitance: [expr {[llength [$block getInsts]] - $before}] cells added, [sta::max_capacitance_violation_count] nets over the limit"

write_db $results/11_eco.odb
write_def $results/11_eco.def
