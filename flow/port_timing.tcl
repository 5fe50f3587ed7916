source flow/settings.tcl
source flow/test_enables.tcl

# libraries by corner
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results/11_eco.odb

# corner parasitics
set corners {slow fast}
foreach corner $corners {
    read_spef -name $corner $::env(FLOW_CORNER_SPEF)_$corner.spef
}

# speed grade
# FLOW_GRADE names a grade whose constraints end in its name (func_133.sdc). Scan shift has one file for all grades.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? "_$::env(FLOW_GRADE)" : ""}]

# a mode for every scene
# Sign-off times each mode and corner in a session of its own, where the constraints pick the reference register
# of the port budgets. The register differs by corner, so every scene here has a mode of its own to take it.
# The constraints are read as before the tree, so that their port delays have no reference pin and sign-off's
# replace them below. The timer must not replace an input delay that has one.
set modes {func bist shift capture}
set ::clock_tree_built 0
foreach mode $modes {
    set sdc constraints/$mode$grade.sdc
    if {$mode eq "shift"} {
        set sdc constraints/shift.sdc
    }
    foreach corner $corners {
        read_sdc -mode ${mode}_$corner $sdc
        define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [set ${corner}_libs] -spef $corner
    }
}
source $platform_dir/setRC.tcl
free_gate_test_enables {shift_slow shift_fast capture_slow capture_fast}
report_parasitic_annotation

# sign-off's port delays
# Sign-off's timer counts an output budget from the reference register's arrival on the path's own side (late for
# setup, early for hold) with no reconvergence credit, while the router's timer takes the register as a capture
# clock (early for setup, with the credit), 43 ps apart at the fast corner. An output budget therefore counts from
# the clock edge here, less the register's arrival on the path's side. Input budgets keep the register.
set signoff_out $::env(FLOW_SIGNOFF)
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
# scan_en in shift has one delay for both sides on clk and a hold delay of each edge on ring_clk, which sign-off
# writes without -min and -max, and with -rise and -fall.
set delay_line {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](?: -(rise|fall))?(?: -(min|max))? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set_mode $scene
        set_propagated_clock [all_clocks]

        set sdc $signoff_out/timing/$mode/[dict get $signoff_corners $corner]/effective.sdc
        set channel [open $sdc]
        set lines [split [read $channel] \n]
        close $channel
        set count 0
        set references {}
        set port_clocks {}
        foreach line $lines {
            if {![string match {set_*put_delay *-reference_pin *} $line]} {
                continue
            }
            if {![regexp $delay_line $line -> direction budget clock edge side pin port]} {
                error "unread port delay in $sdc: $line"
            }
            if {$direction eq "input"} {
                set options {}
                foreach option [list $edge $side] {
                    if {$option ne ""} {
                        lappend options -$option
                    }
                }
                # Once a port has a delay of another clock, each further delay is added, so that it does not
                # replace that clock's.
                if {[dict exists $port_clocks $port] && [lsearch -exact -not [dict get $port_clocks $port] $clock] >= 0} {
                    lappend options -add_delay
                }
                dict lappend port_clocks $port $clock
                set_input_delay $budget -clock $clock {*}$options -reference_pin [get_pins $pin] [get_ports $port]
            } else {
                if {![dict exists $references $clock $pin]} {
                    with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
                    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                        error "no rising arrival of $clock at $pin in $scene"
                    }
                    dict set references $clock $pin [dict create min $early max $late]
                    puts "$scene: $clock reference $pin, arrival $early:$late ns"
                }
                if {$side eq "" || $edge ne ""} {
                    error "output delay without one side for both edges in $sdc: $line"
                }
                set arrival [dict get $references $clock $pin $side]
                set_output_delay [expr {$budget - $arrival}] -clock $clock -$side [get_ports $port]
            }
            incr count
        }
        if {$count == 0} {
            error "$sdc holds no port delay with a reference register"
        }
        puts "$scene: $count port delays from $sdc"
    }
}

# worst slack of every scene
set file [open $results/15_port_timing$grade.rpt w]
puts $file "scene setup_ns hold_ns"
foreach scene [get_scenes] {
    set name [get_name $scene]
    puts "ports: $name"
    report_checks -scenes $name -path_delay min_max -format end -group_path_count 3
    report_checks -scenes $name -path_delay max -to [all_outputs] -format full_clock_expanded -digits 4
    puts $file [format "%s %.4f %.4f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $file
