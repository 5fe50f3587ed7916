source flow/settings.tcl
source flow/test_enables.tcl

# final layout at the slow corner, one mode a session
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $results/gusty_ceq.def
read_spef $results/gusty_ceq_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Shift and capture hold every clock gate's test enable at 1, which stops the clock at the gates in this timer,
# so the enables are left free there as in the layout stages.
set mode [file rootname [file tail $sdc_file]]
if {[string match shift* $mode] || [string match capture* $mode]} {
    free_gate_test_enables {""}
} else {
    free_gate_test_enables {""} 0
}

# driver pins of the clock network from a sink up to the clock port, nearest first
set block [ord::get_db_block]
proc clock_drivers {inst_name pin_name} {
    set drivers {}
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return $drivers
        }
        set inst [$driver getInst]
        lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
        set input ""
        foreach name {A CLK} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return $drivers
        }
        set iterm $input
    }
}

proc rise_arrival {pin side} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "no rising clk arrival at $pin"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

set file [open $::env(MACRO_CLOCK_TABLE) w]
puts $file "mode $mode corner slow_1p08V_125C"

foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]] {
    set macro [string map {\\ {}} $inst]

    # slew at every clock pin of the macro
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "is_clock == 1"] {
        set slew [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts $file [format "pin %s %s %.1f" $macro [get_property $pin lib_pin_name] $slew]
    }

    # port A's read data bank: the flip-flops that A_DOUT reaches
    set data_pins [get_pins $macro/A_DOUT*]
    set bank {}
    foreach end [get_fanout -from $data_pins -endpoints_only] {
        lappend bank [get_property [get_cells -of_objects $end] full_name]
    }
    set bank [lsort -unique $bank]
    if {[llength $bank] == 0} {
        puts $file "read $macro 0"
        continue
    }

    # arrivals at the macro and the bank, and the last clock pin that both share
    set macro_drivers [clock_drivers $inst A_CLK]
    set shared $macro_drivers
    set bank_early {}
    set bank_late {}
    foreach flop $bank {
        lappend bank_early [rise_arrival $flop/CLK early]
        lappend bank_late [rise_arrival $flop/CLK late]
        set drivers [clock_drivers [[$block findInst [string map {[ \\[ ] \\]} $flop]] getName] CLK]
        set shared [lmap pin $shared {expr {$pin in $drivers ? $pin : [continue]}}]
    }
    set shared_pin [lindex $shared 0]
    set shared_name [string map {\\ {}} $shared_pin]
    set path [lindex [find_timing_paths -through $data_pins -path_delay max -group_path_count 1] 0]
    puts $file [format "read %s %d %.4f %.4f %.4f %.4f %s %.4f %.4f %.4f" $macro [llength $bank] \
        [rise_arrival $macro/A_CLK early] [rise_arrival $macro/A_CLK late] \
        [tcl::mathfunc::min {*}$bank_early] [tcl::mathfunc::max {*}$bank_late] \
        $shared_name [rise_arrival $shared_name early] [rise_arrival $shared_name late] [get_property $path slack]]
}
close $file
