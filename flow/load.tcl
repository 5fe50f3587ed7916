source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/$previous.odb
read_sdc $sdc_file
source flow/test_enables.tcl
free_gate_test_enables {""} 0
source $platform_dir/setRC.tcl
