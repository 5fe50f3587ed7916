source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
set layout $::env(EXTRACT_LAYOUT)
set parasitics $::env(EXTRACT_PARASITICS)
read_def $results/$layout.def

# The kit has one nominal rule set. The slow and fast corners take its capacitance 12% up and down, as the
# sign-off timing does, and keep its resistance. Each adjustment scales the extracted values, not the last ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/${parasitics}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/${parasitics}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $results/${parasitics}_fast.spef
