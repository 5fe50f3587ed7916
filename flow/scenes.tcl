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
read_db $results/$previous.odb

# The port buffers stay, since sign-off wants a buffer between every port and the logic. The repairs before
# detailed routing otherwise take some out with other buffers. They also keep the places that the placement gave
# them beside their pins. Repair after the tree moved some off the sagging rails, up to 460 um inward, and the
# timing model gives the parent a lumped load at such a pin, which reads the parent's driver slower than the long
# wire does and the model's hold slack 5 ps optimistic.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        set_dont_touch [$inst getName]
        $inst setPlacementStatus FIRM
    }
}

# corner parasitics
# A stage on a routed layout times each corner on the open extractor's file of that corner, whose capacitance is
# scaled as sign-off scales it. The router's own extraction is nominal and would serve every scene alike.
set corners {slow fast}
set corner_parasitics [info exists ::env(FLOW_CORNER_SPEF)]
if {$corner_parasitics} {
    foreach corner $corners {
        read_spef -name $corner $::env(FLOW_CORNER_SPEF)_$corner.spef
    }
}

# every mode at both corners
# Scan shift is timed as a mode of its own, so that the chains get hold repair.
set modes {func bist shift capture}
foreach mode $modes {
    read_sdc -mode $mode [dict get $grade_constraints $mode]
}
foreach mode $modes {
    foreach corner $corners {
        set scene_options [list -mode $mode -liberty [set ${corner}_libs]]
        if {$corner_parasitics} {
            lappend scene_options -spef $corner
        }
        define_scene ${mode}_$corner {*}$scene_options
    }
}
source $platform_dir/setRC.tcl

# The constraints are read again once the scenes and their parasitics stand, so that port delays count from the
# registers' mean clock arrival with those wires. The constraints' helper picks that register over every scene of
# the session, and may pick an observe flip-flop, which the committed functional constraints leave unclocked; the
# port budgets of func and bist would then count from the ideal edge (1.5 ns of hold missed at every input in the
# first trial). The gates' test enables are therefore free in every mode of these sessions.
proc read_mode_constraints {} {
    foreach mode $::modes {
        read_sdc -mode $mode [dict get $::grade_constraints $mode]
    }
    free_gate_test_enables {func bist} 0
    free_gate_test_enables {shift capture}
}
read_mode_constraints
