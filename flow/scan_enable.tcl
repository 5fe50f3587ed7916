source flow/settings.tcl
source flow/test_enables.tcl

# final layout at one corner, scan shift
set corner $::env(FLOW_CORNER)
set libs [list $platform_dir/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib]
foreach master $macro_masters {
    lappend libs $sram_dir/lib/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
}
foreach lib $libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $results/gusty_ceq.def
read_spef $results/gusty_ceq_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
free_gate_test_enables {""}

set table [open $::env(SCAN_ENABLE_TABLE) w]
puts $table "corner $corner"

# the committed bound, as sign-off times it
set endpoints {}
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    regsub {\[[0-9]+\]$} $kind {} kind
    set slack [get_property $path slack]
    if {![dict exists $endpoints $kind]} {
        dict set endpoints $kind [list 0 $slack]
    }
    lassign [dict get $endpoints $kind] count worst
    dict set endpoints $kind [list [incr count] [expr {min($worst, $slack)}]]
}
set bound_slack inf
dict for {kind figures} $endpoints {
    puts $table [format "endpoints %s %d bound_slack %.3f" $kind {*}$figures]
    set bound_slack [expr {min($bound_slack, [lindex $figures 1])}]
}
puts $table [format "bound_slack %.3f" $bound_slack]
set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] 0]
puts $table [format "hold_slack %.3f endpoint %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]

# spacing of the capture edge
# The spacing is read with the port's test budget against each clock, in place of the bound. A clock's spacing is
# its shift period less the worst setup slack of the register and macro pins of that clock.
set budget $::test_budget
puts $table [format "budget %.3f" $budget]
unset_path_exceptions -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -max $budget -add_delay [get_ports scan_en]
foreach clock {clk ring_clk} {
    set path [lindex [find_timing_paths -from [get_clocks $clock] -through [get_ports scan_en] -to [get_clocks $clock] \
        -path_delay max -group_path_count 1] 0]
    set period [get_property [get_clocks $clock] period]
    set slack [get_property $path slack]
    puts $table [format "spacing %s %.3f shift_period %.3f slack %.3f endpoint %s" $clock [expr {$period - $slack}] \
        $period $slack [get_full_name [get_property $path endpoint]]]
}
close $table
puts "scan enable: [file tail $::env(SCAN_ENABLE_TABLE)] written"
