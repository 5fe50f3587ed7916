set previous 11_eco
set ::clock_tree_built 1
source flow/scenes.tcl

report_parasitic_annotation

# worst slack of every scene, the figures that sign-off's timing is compared with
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
