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

# activity of the mode's simulation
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
    puts "FAIL mode power: [llength $missing] of $pin_count pins without activity from $vcd_file, first [lindex $missing 0]"
    exit 1
}

set report $::env(POWER_REPORT)
set file [open $report w]
puts $file "mode [file rootname [file tail $sdc_file]], corner $corner, activity [file tail $vcd_file] on $pin_count pins"
foreach clock [all_clocks] {
    puts $file "clock [get_name $clock] period [get_property $clock period] ns"
}
close $file
report_power -digits 4 >> $report
