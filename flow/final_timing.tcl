source flow/settings.tcl
source flow/test_enables.tcl

# libraries by corner
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results/11_eco.odb

# corner parasitics
set corners {slow fast}
foreach corner $corners {
    read_spef -name $corner $::env(FLOW_CORNER_SPEF)_$corner.spef
}

# every mode of both grades at both corners
# The one layout is signed off at 120 MHz and at 133.33 MHz, so the stage times both grades from the committed
# constraints alone. Scan shift runs at 25 MHz in both grades and has one file, so it is timed once.
set mode_files {
    func        constraints/func.sdc
    bist        constraints/bist.sdc
    shift       constraints/shift.sdc
    capture     constraints/capture.sdc
    func_133    constraints/func_133.sdc
    bist_133    constraints/bist_133.sdc
    capture_133 constraints/capture_133.sdc
}
set ::clock_tree_built 1
dict for {mode sdc} $mode_files {
    read_sdc -mode $mode $sdc
}
foreach mode [dict keys $mode_files] {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
    }
}
source $platform_dir/setRC.tcl

# The constraints are read again once scenes and parasitics stand, so that port delays count from the registers'
# mean clock arrival with those wires, with the gates' test enables free as in the layout stages.
dict for {mode sdc} $mode_files {
    read_sdc -mode $mode $sdc
}
free_gate_test_enables {func bist func_133 bist_133} 0
free_gate_test_enables {shift capture capture_133}

report_parasitic_annotation

# worst slack of every scene, the figures that each grade's sign-off timing is compared with
set file [open $results/13_timing.rpt w]
puts $file "scene setup_ns hold_ns"
foreach scene [get_scenes] {
    set name [get_name $scene]
    puts "final: $name"
    report_checks -scenes $name -path_delay min_max -format end -group_path_count 3
    puts $file [format "%s %.4f %.4f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $file
report_tns -max
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
