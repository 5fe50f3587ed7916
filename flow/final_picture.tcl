source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $results/gusty_ceq.def

# routed layout, supply straps shown, fill and decap cells hidden
save_image -width 900 \
    -display_option {{Instances/Physical/Fill cell} false} \
    $results/final_layout.png
