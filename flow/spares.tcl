set previous 6_stitch
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents
set spare_cells {
    nand2_0 sg13g2_nand2_1
    nand2_1 sg13g2_nand2_1
    nor2_0  sg13g2_nor2_1
    nor2_1  sg13g2_nor2_1
    inv_0   sg13g2_inv_1
    inv_1   sg13g2_inv_1
    mux2    sg13g2_mux2_1
    flop_0  sg13g2_dfrbpq_1
    flop_1  sg13g2_dfrbpq_1
    buf     sg13g2_buf_1
}
set spare_clock clk
set test_enable_port test_mode
set spare_gate_master sg13g2_slgcp_1
set spare_gate_columns 6
set spare_gate_lines 4
set spare_pitch 200.0
set spare_reach 150.0
set tie_fanout 8

# Groups are aimed 10 um inside the reach, because legalization spreads a group's cells around its anchor.
set aim [expr {($spare_reach - 10.0) * $dbu}]

# standard-cell area as sample points along the rows, row ends included
set sample_step [expr {round(10.0 * $dbu)}]
set samples {}
set row_index 0
foreach row [$block getRows] {
    if {[incr row_index] % 2} {
        continue
    }
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $sample_step} {
        lappend samples [list $x $y]
    }
    lappend samples [list [$box xMax] $y]
}

proc bucket_of {x y size} {
    return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc covered {x y buckets size reach} {
    set column [expr {$x / $size}]
    set line [expr {$y / $size}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}],[expr {$line + $dy}]"
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach anchor [dict get $buckets $key] {
                if {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]) <= $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# anchors on a regular grid
# The pitch shrinks from its limit until the groups reach the share of instances. The clock tree and hold repair
# still add cells, so the share is aimed above the 2% target. A grid point that falls on a macro or its halo is
# dropped, and the sweep below covers the rows around it.
set spare_share 0.03
set instance_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr instance_count
    }
}
set group_size [expr {[llength $spare_cells] / 2}]
set core [$block getCoreArea]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
for {set pitch $spare_pitch} {$pitch >= 50.0} {set pitch [expr {$pitch - 10.0}]} {
    set columns [expr {int(ceil(double([$core dx]) / ($pitch * $dbu)))}]
    set lines [expr {int(ceil(double([$core dy]) / ($pitch * $dbu)))}]
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $lines}]
    set anchors {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
            foreach box $row_boxes {
                if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
                    lappend anchors [list $x $y]
                    break
                }
            }
        }
    }
    if {[llength $anchors] * $group_size >= $spare_share * $instance_count} {
        break
    }
}

# added anchors where the grid leaves rows uncovered
set size [expr {round($aim)}]
set buckets {}
foreach anchor $anchors {
    dict lappend buckets [bucket_of {*}$anchor $size] $anchor
}
set grid_count [llength $anchors]
foreach sample $samples {
    lassign $sample x y
    if {![covered $x $y $buckets $size $aim]} {
        lappend anchors $sample
        dict lappend buckets [bucket_of $x $y $size] $sample
    }
}
puts [format "spares: %d groups, %d on a grid of %.0f um, for %d instances" \
    [llength $anchors] $grid_count $pitch $instance_count]

# groups
set tielo [$db findMaster sg13g2_tielo]
set group_width 0
set load_count 0
foreach {role master_name} $spare_cells {
    set master [$db findMaster $master_name]
    incr group_width [$master getWidth]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
            incr load_count
        }
    }
}
incr group_width [expr {($load_count + $tie_fanout - 1) / $tie_fanout * [$tielo getWidth]}]
set clock_net [[$block findBTerm $spare_clock] getNet]
set test_enable_net [[$block findBTerm $test_enable_port] getNet]

# spare clock gates
# The spare flip-flops of each region of the core are clocked through one gate, whose enable is tied low and whose
# test enable is test_mode, so that they stand still in function and are clocked in the test modes. The tree
# builder builds and balances the region's branch behind the gate, where it stays quiet in function. In trials on
# the same placement, a gate for each group grew the running tree by 534 buffers, 12 regions lengthened it by 0.5
# ns and 48 regions added 179 buffers, while 24 regions added 31. An ECO that takes a spare flip-flop drives its
# region's enable from a net that is high in operation.
set gate_master [$db findMaster $spare_gate_master]
set tielo_master [$db findMaster sg13g2_tielo]
set region_width [expr {double([$core dx]) / $spare_gate_columns}]
set region_height [expr {double([$core dy]) / $spare_gate_lines}]
set region_gates {}
set region_flops {}
for {set column 0} {$column < $spare_gate_columns} {incr column} {
    for {set line 0} {$line < $spare_gate_lines} {incr line} {
        set region [expr {$line * $spare_gate_columns + $column}]
        set gate [odb::dbInst_create $block $gate_master spare_clock_gate_$region]
        set net [odb::dbNet_create $block spare_clock_$region]
        $net setSigType CLOCK
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm SCE] connect $test_enable_net
        [$gate findITerm GCLK] connect $net
        set tie [odb::dbInst_create $block $tielo_master spare_clock_gate_${region}_tie]
        set low [odb::dbNet_create $block spare_clock_gate_${region}_low]
        [$tie findITerm L_LO] connect $low
        [$gate findITerm GATE] connect $low
        dict set region_gates $region [list $gate $tie $net]
    }
}
set group_index 0
set map {}
set kept {}
foreach anchor $anchors {
    lassign $anchor x y
    set group [format "spare_%03d" $group_index]
    incr group_index
    set offset [expr {-$group_width / 2}]
    set loads {}
    set column [expr {min($spare_gate_columns - 1, int(($x - [$core xMin]) / $region_width))}]
    set line [expr {min($spare_gate_lines - 1, int(($y - [$core yMin]) / $region_height))}]
    set region [expr {$line * $spare_gate_columns + $column}]
    set gated_net [lindex [dict get $region_gates $region] 2]
    foreach {role master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${group}_$role]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                [$inst findITerm CLK] connect $gated_net
                dict lappend region_flops $region [list $x $y]
            } elseif {[$mterm getSigType] eq "SIGNAL"} {
                lappend loads [$inst findITerm [$mterm getName]]
            }
        }
        dict lappend map $group $inst
        if {![string match flop* $role]} {
            lappend kept $inst
        }
    }

    # Every input is tied low, so the flip-flops are held in reset and each output is constant.
    set tie_count [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block $tielo ${group}_tie_$tie]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$tielo getWidth]}]
        set net [odb::dbNet_create $block ${group}_low_$tie]
        [$inst findITerm L_LO] connect $net
        foreach load [lrange $loads [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $load connect $net
        }
        dict lappend map $group $inst
        lappend kept $inst
    }
}
# each region's gate and its tie at the middle of the region's spare flip-flops
dict for {region cells} $region_gates {
    lassign $cells gate tie net
    if {![dict exists $region_flops $region]} {
        set low [[$gate findITerm GATE] getNet]
        odb::dbInst_destroy $gate
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        odb::dbNet_destroy $low
        continue
    }
    set flops [dict get $region_flops $region]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $flops {lindex $point 0}]] / [llength $flops])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $flops {lindex $point 1}]] / [llength $flops])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $tie setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $tie setPlacementStatus PLACED
    lappend kept $tie
}
global_connect
detailed_placement
check_placement -verbose

# Logic gates and ties are kept as they stand. The flip-flops and their clock gate stay free, because the tree
# builder stops on a sink under dont_touch, and the gate's branch must be part of the balanced tree.
foreach inst $kept {
    set_dont_touch [$inst getName]
    $inst setPlacementStatus FIRM
}

# spare map
set file [open $results/spare_map.txt w]
puts $file "group instance cell x_um y_um"
dict for {group insts} $map {
    foreach inst $insts {
        set box [$inst getBBox]
        puts $file [format "%s %s %s %.2f %.2f" $group [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
close $file

write_db $results/8_spares.odb
write_def $results/8_spares.def
