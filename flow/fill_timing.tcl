source flow/settings.tcl

# One corner and one mode a session. With two modes loaded, the second one's slacks differed from those of a session
# of its own, and with two corners a model takes the slow corner's clock-to-output.
set state $::env(FILL_STATE)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set library_suffix {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_suffix $corner] cell_suffix macro_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
}
read_db $results/11_eco.odb

set out $results/fill_timing
read_spef $out/${state}_$corner.spef
report_parasitic_annotation

# The SDC comes after the parasitics, so that port delays count from the clock arrival with these wires.
set ::clock_tree_built 1
read_sdc [dict get $grade_constraints $mode]
if {$mode in {shift capture}} {
    source flow/test_enables.tcl
    free_gate_test_enables {""}
}

set name ${state}_${corner}_$mode
report_checks -path_delay max -format summary -digits 4 -no_line_splits > $out/${name}_setup.rpt
report_checks -path_delay min -format summary -digits 4 -no_line_splits > $out/${name}_hold.rpt
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
