source flow/settings.tcl

# one corner a session, with the grade's func constraints
set corner $::env(FLOW_CORNER)
set library_suffix {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $library_suffix $corner] cell_suffix macro_suffix
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$macro_suffix.lib
}
read_db $results/11_eco.odb
read_spef $results/gusty_ceq_$corner.spef
set ::clock_tree_built 1
read_sdc [dict get $grade_constraints func]

# test_mode free, so that the clock reaches the spare flip-flops through their gates too
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]
set file [open $::env(CLOCK_REPORT) w]

# tree structure from each clock port: buffers, gates and the levels above every sink
foreach clock {clk ring_clk} {
    set buffers 0
    set gates {}
    set levels {}
    set pending [list [list [[$block findBTerm $clock] getNet] 0 ""]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net level gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                incr buffers
                set output [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]
                lappend pending [list [[$inst findITerm $output] getNet] [expr {$level + 1}] $gate]
            } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
                dict set gates [$inst getName] {}
                lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] [$inst getName]]
            } else {
                lappend levels $level
                if {$gate ne ""} {
                    dict lappend gates $gate "[$inst getName]/$pin"
                }
                dict set sink_gate "[$inst getName]/$pin" $gate
            }
        }
    }
    set levels [lsort -integer $levels]
    puts $file [format "tree %s buffers %d gates %d sinks %d levels %d to %d" $clock $buffers [dict size $gates] \
        [llength $levels] [lindex $levels 0] [lindex $levels end]]
    dict set clock_gates $clock $gates
}

# insertion delay at the sinks, rising edge, late arrival
proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value] || $value < -1e6 || $value > 1e6} {
        return ""
    }
    return $value
}
proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set all_times {}
set free_times {}
dict for {pin gate} $sink_gate {
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    lappend all_times $value
    if {$gate eq ""} {
        lappend free_times $value
    }
}
set all_times [lsort -real $all_times]
puts $file [format "insertion %s sinks %d min %.3f mean %.3f max %.3f ns" $corner [llength $all_times] \
    [lindex $all_times 0] [mean $all_times] [lindex $all_times end]]

# each gated bank against the registers that launch into it and capture from it
puts $file "bank gate sinks bank_mean_ns launch_mean_ns capture_mean_ns"
foreach clock {clk ring_clk} {
    dict for {gate sinks} [dict get $clock_gates $clock] {
        if {[llength $sinks] == 0} {
            continue
        }
        set bank_times [lsearch -all -inline -not [lmap pin $sinks {arrival $pin}] {}]
        set bank [lmap pin $sinks {lindex [split $pin /] 0}]
        set data_pins [get_pins -quiet [lmap inst $bank {string cat $inst /D}]]
        set output_pins [get_pins -quiet [lmap inst $bank {string cat $inst /Q}]]
        set launch {}
        if {[llength $data_pins] > 0} {
            foreach start [get_fanin -to $data_pins -startpoints_only] {
                set name [get_full_name $start]
                if {[string match */CLK $name] && [lindex [split $name /] 0] ni $bank && [arrival $name] ne ""} {
                    lappend launch [arrival $name]
                }
            }
        }
        set capture {}
        if {[llength $output_pins] > 0} {
            foreach end [get_fanout -from $output_pins -endpoints_only] {
                set name [get_full_name $end]
                set inst [lindex [split $name /] 0]
                if {$inst ni $bank && [dict exists $sink_gate $inst/CLK] && [arrival $inst/CLK] ne ""} {
                    lappend capture [arrival $inst/CLK]
                }
            }
        }
        puts $file [format "bank %s %d %.3f %s %s" $gate [llength $sinks] [mean $bank_times] \
            [expr {[llength $launch] ? [format %.3f [mean $launch]] : "-"}] \
            [expr {[llength $capture] ? [format %.3f [mean $capture]] : "-"}]]
    }
}
close $file
report_clock_latency -clock {clk ring_clk}
