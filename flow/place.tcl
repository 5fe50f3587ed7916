set previous 4_pdn
source flow/load.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# tie cells
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

# placement
if {$timing_driven} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -routability_driven -density $place_density
}

write_db $results/5_place.odb
