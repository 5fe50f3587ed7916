source flow/settings.tcl

# One corner a session, because with several loaded a model takes the slow corner's clock-to-output.
set corner $::env(FLOW_CORNER)
set library_suffix {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_suffix $corner] cell_suffix macro_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
}
read_db $results/11_eco.odb
set design [[ord::get_db_block] getName]

# The ports' driving cells stay out of the model, since the parent's own drivers take their place and would
# otherwise be counted twice.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
read_spef $results/${design}_$corner.spef

report_worst_slack -max
report_worst_slack -min
report_clock_latency -clock {clk ring_clk}
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
