source flow/settings.tcl

set state $::env(FILL_STATE)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/11_eco.odb

set out $results/fill_timing
read_spef $out/${state}_slow.spef
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc [dict get $grade_constraints func]

proc find_object {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "fill paths: no pin or port $name"
    }
    return $object
}

# The worst endpoints are chosen with the fill. Without it, the worst path between the same start and end is taken,
# so both lists name the same pairs.
if {$state eq "with"} {
    set count $::env(FILL_PATH_COUNT)
    set paths [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack] 0 [expr {$count - 1}]]
} else {
    set paths {}
    set file [open $out/paths_with.txt]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "path"} {
            lassign $line - - start end
            set path [find_timing_paths -path_delay max -from [find_object $start] -to [find_object $end]]
            if {[llength $path] != 1} {
                error "fill paths: no path from $start to $end"
            }
            lappend paths $path
        }
    }
    close $file
}
if {[llength $paths] == 0} {
    error "fill paths: no paths"
}

# each path with the nets that its output pins drive
set file [open $out/paths_$state.txt w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "path %.4f %s %s" [get_property $path slack] $start $end]
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {$name ne $previous} {
            puts $file "net $name"
            set previous $name
        }
    }
}
close $file
puts "fill paths: [llength $paths] paths written to $out/paths_$state.txt"
