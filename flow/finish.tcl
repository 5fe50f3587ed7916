set previous 11_eco
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# layout and netlists
# Fill and decap carry no logic, so the netlist for simulation leaves them out. The one with supplies keeps
# them for LVS.
write_def $results/$design.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $results/$design.v
write_verilog -include_pwr_gnd $results/${design}_power.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# constraints as applied, one file a mode of each grade
# Each grade's files are read into modes of their own, whichever grade the stages before time, and with the
# gates' test enables free as in those stages. Scan shift has one file for both grades.
set view_files {
    func        constraints/func.sdc
    bist        constraints/bist.sdc
    shift       constraints/shift.sdc
    capture     constraints/capture.sdc
    func_133    constraints/func_133.sdc
    bist_133    constraints/bist_133.sdc
    capture_133 constraints/capture_133.sdc
}
dict for {view sdc} $view_files {
    read_sdc -mode view_$view $sdc
}
free_gate_test_enables {view_func view_bist view_func_133 view_bist_133} 0
free_gate_test_enables {view_shift view_capture view_capture_133}
foreach view [dict keys $view_files] {
    write_sdc -mode view_$view $results/${design}_$view.sdc
}

# spare map of the final layout
set file [open $results/${design}_spares.txt w]
puts $file "group instance cell x_um y_um"
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group] || [regexp {^(spare_clock)_gate_[0-9]+$} [$inst getName] -> group]} {
        set box [$inst getBBox]
        puts $file [format "%s %s %s %.2f %.2f" $group [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
close $file
