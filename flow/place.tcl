set previous 4_pdn
source flow/load.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# tie cells
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI

# first placement, with the pins free on their edges
global_placement -skip_io -density $place_density

# pins by edge, now that the cells show where each port is read
foreach {edge patterns} $pin_edges {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# placement
if {$timing_driven} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -routability_driven -density $place_density
}

write_db $results/5_place.odb
