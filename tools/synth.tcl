# environment from tools.mk: SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMS, SYNTH_SDC, SYNTH_OUT, TECH_LEF, SLOW_LIBS, DONT_USE, THREADS
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)
read_lef -tech $::env(TECH_LEF)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers pair by name with the RTL, so the sign-off proofs can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set params {}
foreach param $::env(SYNTH_PARAMS) {
    lappend params -parameter $param
}
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
