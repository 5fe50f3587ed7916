source flow/settings.tcl

# libraries by corner
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results/$previous.odb

# every mode at both corners
# Scan shift is timed as a mode of its own, so that the chains get hold repair.
set modes {func bist shift capture}
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl
