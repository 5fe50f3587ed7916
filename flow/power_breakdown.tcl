source flow/settings.tcl

# typical corner, as for the functional power figure
set corner typ_1p20V_25C
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$corner.lib
}

# routed layout and its parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $results/gusty_ceq.def
read_sdc $sdc_file
read_spef $results/gusty_ceq_typ.spef

# activity of the workload window
set vcd_file $::env(POWER_VCD)
read_vcd -scope $::env(POWER_SCOPE) $vcd_file
report_activity_annotation

# every connected pin must take its activity from the dump or from its clock
set pin_count 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
        continue
    }
    incr pin_count
    if {[lindex [get_property $pin activity] 2] ni {vcd clock}} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing] > 0} {
    puts "FAIL power breakdown: [llength $missing] of $pin_count pins without activity from $vcd_file, first [lindex $missing 0]"
    exit 1
}

# design total
set out $::env(POWER_TABLES)
report_power -digits 6 > $out/design.txt

# power of every instance, and the activity on the outputs of repeaters and on both sides of clock gates
set cells [get_cells *]
report_power -instances $cells -digits 6 > $out/instances.txt

set table [open $out/cells.tsv w]
set activity [open $out/activity.tsv w]
foreach cell $cells {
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
