source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
set layout $::env(STAGE_LAYOUT)
read_def $results/$layout.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $results/$layout.v
