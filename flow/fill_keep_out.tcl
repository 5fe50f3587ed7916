source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/11_eco.odb
read_spef $results/$::env(FLOW_TOP)_slow.spef
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc [dict get $grade_constraints func]
report_worst_slack -max -digits 4

# nets under the slack bound
# Fill held at ground beside and under the long hand-over nets took up to 0.57 ns from their paths. The target
# with the fill at ground is +0.000 ns at 7.5 ns, so every net on a path with less than 0.75 ns is kept clear.
# The bound of 1.0 ns that served at 8.333 ns took 17,346 nets at 7.5 ns, and Metal3 then fell to 34.90% of the
# die, under its 35% minimum. On a wire's own layer the distance is past the extraction rules' widest spacing
# (2.52 um). A net's slack at its driver is that of the worst path through it.
set fill_keep_out_slack 0.75
set fill_keep_out_distance 2.6
set fill_keep_out_adjacent_distance 1.0
set drivers [concat [get_pins -hierarchical -filter "direction == output" *] \
    [get_ports -filter "direction == input" *]]
set nets [dict create]
foreach driver $drivers {
    set slack [get_property $driver slack_max]
    if {![string is double -strict $slack] || $slack >= $fill_keep_out_slack} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne ""} {
        dict set nets [get_full_name $net] $slack
    }
}

set file [open $results/fill_keep_out.txt w]
puts $file "# nets on setup paths at slow in func with less than $fill_keep_out_slack ns of slack, with their slack"
puts $file "distance $fill_keep_out_distance"
puts $file "adjacent_distance $fill_keep_out_adjacent_distance"
foreach name [lsort [dict keys $nets]] {
    puts $file [format "net %s %.4f" $name [dict get $nets $name]]
}
close $file
puts "fill keep-out: [dict size $nets] nets under $fill_keep_out_slack ns of setup slack at slow"
