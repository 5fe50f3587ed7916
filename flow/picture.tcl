source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $results/placed.def

# layout
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/layout.png

# congestion of a global route with the flow's layers and adjustment
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
save_image -width 1400 -display_option {{Heat Maps/Routing Congestion} true} $results/congestion.png
