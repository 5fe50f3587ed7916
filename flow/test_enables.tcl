# Shift and capture hold test_mode at 1, and with it the test enable of every clock gate. The router's timer passes
# no clock edge through a gate whose test enable is held at 1, while sign-off times the registers behind it. In the
# layout sessions the case value therefore goes to every other load of test_mode, through its buffers and
# inverters, and the gates' test-enable pins are left free. No path is timed to them, since test_mode is a static
# level in those modes (the committed case value) and its port budget would otherwise time it as data. The
# committed constraints stay as they are. The functional sessions before the clock tree free them too, with
# test_mode held low elsewhere, since the observe banks' gates have no other enable and their flip-flops would
# otherwise go untimed there.
proc free_gate_test_enables {modes {held 1}} {
    set block [ord::get_db_block]
    set loads {}
    set test_enables {}
    set pending [list [list [[$block findBTerm test_mode] getNet] $held]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net value
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $value]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $value}]]
            } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "SCE"} {
                lappend test_enables "[$inst getName]/SCE"
            } else {
                lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $value]
            }
        }
    }
    foreach mode $modes {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports test_mode]
        foreach load $loads {
            lassign $load pin value
            set_case_analysis $value [get_pins $pin]
        }
        set_false_path -to [get_pins $test_enables]
    }
    puts "test enables: test_mode held at [llength $loads] other loads, [llength $test_enables] clock gate test enables free"
}

# Sign-off checks slew and capacitance on the scan_en and test_mode trees as on any other net, while the router's
# timer leaves a net that case analysis holds constant out of those checks. The design repairs therefore run with
# both ports free, and the constraints are read again after them.
proc repair_design_all_nets {} {
    foreach mode $::modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    repair_design
    read_mode_constraints
}
