set previous 6_stitch
source flow/load.tcl

set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $results/congestion.rpt
global_route -congestion_report_file $results/congestion.rpt -allow_congestion

# timing on the routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns

# every supply pin on its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "route: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open
        }
    }
}
if {$open} {
    error "route: $open supply pins unconnected"
}

write_db $results/7_route.odb
write_def $results/placed.def
write_verilog $results/placed.v
