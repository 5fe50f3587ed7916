source flow/settings.tcl
set out $::env(POWER_TABLES)
set reading_dump [info exists ::env(POWER_VCD)]

# typical corner, as for the functional power figure
set corner typ_1p20V_25C
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib

# OpenROAD's power takes no activity from an output that a rising_edge arc drives in a cell without a sequential
# function, so the macros' read data nets would stand still. Its session reads copies of the macros' Liberty whose
# output arcs are combinational.
foreach master $macro_masters {
    set library $sram_dir/lib/${master}_$corner.lib
    if {!$reading_dump} {
        set file [open $library]
        set text [read $file]
        close $file
        if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] == 0} {
            puts "FAIL power breakdown: no rising_edge arc in $library"
            exit 1
        }
        set library $out/${master}_$corner.lib
        set file [open $library w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $library
}

# routed layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $results/gusty_ceq.def
read_sdc $sdc_file

# The dump is read by the router's timer, and the power taken in OpenROAD's, the sign-off's. OpenROAD's dump reader
# leaves the nets that a macro output drives without activity, so every pin's activity goes over as a table.
if {$reading_dump} {
    set vcd_file $::env(POWER_VCD)
    read_vcd -scope $::env(POWER_SCOPE) $vcd_file
    report_activity_annotation

    # every connected pin must take its activity from the dump or from its clock
    set pins [open $out/pins.tsv w]
    set pin_count 0
    set missing {}
    foreach pin [get_pins -hierarchical *] {
        if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
        incr pin_count
        lassign [get_property $pin activity] density duty origin
        if {$origin ni {vcd clock}} {
            lappend missing [get_full_name $pin]
        }
        puts $pins "[get_full_name $pin]\t$density\t$duty"
    }
    close $pins
    if {[llength $missing] > 0} {
        puts "FAIL power breakdown: [llength $missing] of $pin_count pins without activity from $vcd_file, first [lindex $missing 0]"
        exit 1
    }

    # cells, and the activity on the outputs of repeaters and on both sides of clock gates
    set table [open $out/cells.tsv w]
    set activity [open $out/activity.tsv w]
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        puts $table "[get_full_name $cell]\t$master"
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] eq "CLK"} {
                    puts $activity "[get_full_name $pin]\t[join [get_property $pin activity] \t]"
                }
            }
        }
    }
    close $table
    close $activity
    exit
}

# Every pin takes the dump's activity, so no clock may stand in for it on a gated branch.
delete_clock [all_clocks]
read_spef $results/gusty_ceq_typ.spef

# activity of the workload window, in transitions per second
set pins [open $out/pins.tsv]
while {[gets $pins line] >= 0} {
    lassign [split $line \t] name density duty
    set window($name) [list $density $duty]
}
close $pins
set pin_count 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
        continue
    }
    incr pin_count
    set name [get_full_name $pin]
    if {[info exists window($name)]} {
        sta::set_power_pin_activity $pin {*}$window($name)
    } else {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    puts "FAIL power breakdown: [llength $missing] of $pin_count pins not in $out/pins.tsv, first [lindex $missing 0]"
    exit 1
}

# design total, and the power of every instance
report_power -digits 6 > $out/design.txt
report_power -instances [get_cells *] -digits 6 > $out/instances.txt
