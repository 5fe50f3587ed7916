source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $results/$::env(FLOW_TOP).def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $results/fill_timing
set state $::env(FILL_STATE)

# metal fill as ground wiring
# Every fill square of the GDS joins VSS as special wiring, so the extraction counts it as grounded metal. The
# real fill floats, so this is the most load that it can add to a net. Coupling between two signal nets through a
# floating square is not seen.
if {$state eq "with"} {
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set file [open $out/fill_shapes.txt]
    if {[gets $file] ne "units um"} {
        error "fill shapes: $out/fill_shapes.txt does not start with 'units um'"
    }
    set counts [dict create]
    while {[gets $file line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {![dict exists $counts $name]} {
            set layer($name) [$tech findLayer $name]
            if {$layer($name) eq "NULL"} {
                error "fill shapes: no layer $name in the technology"
            }
            dict set counts $name 0
        }
        odb::dbSBox_create $swire $layer($name) [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] FILLWIRE
        dict incr counts $name
    }
    close $file
    dict for {name count} $counts {
        puts "fill shapes: $name $count"
    }
    if {[dict size $counts] == 0} {
        error "fill shapes: $out/fill_shapes.txt holds no shapes"
    }
} elseif {$state ne "without"} {
    error "fill state $state is neither with nor without"
}

# parasitics at the RC corners, as the extraction stage takes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $out/${state}_$corner.spef
}
