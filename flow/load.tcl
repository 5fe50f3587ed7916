source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $results/$previous.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
