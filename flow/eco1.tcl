source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The change is metal only: every cell stays where release 1.0 placed it, fill and decap included.
set start_cells [llength [$block getInsts]]

# spare cells of release 1.0
set spares {}
set file [open $::env(ECO_SPARE_MAP)]
gets $file
while {[gets $file line] >= 0} {
    lassign $line group name master
    dict lappend spares $group [list $name $master]
}
close $file

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# routing layers of a net's wire
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            lappend layers [$layer getName]
        }
    }
    return [lsort -unique $layers]
}

# The edit stays on Metal1 to Metal3 where every net that it touches ran in release 1.0.
set eco_layers {Metal1 Metal2 Metal3}
proc within_eco_layers {net} {
    global eco_layers
    foreach layer [wire_layers $net] {
        if {[lsearch $eco_layers $layer] < 0} {
            return 0
        }
    }
    return 1
}

# Takes the free spare cells of the given masters from the nearest group that no earlier edit used. One function a
# group keeps the new pins apart, since the held wires around a group leave room for few of them.
set used {}
set used_groups {}
proc take_spares {near masters} {
    global spares used used_groups
    lassign [center [find_inst $near]] x y
    set best {}
    set best_group {}
    set best_distance {}
    dict for {group cells} $spares {
        if {[lsearch $used_groups $group] >= 0} {
            continue
        }
        set taken {}
        foreach master $masters {
            foreach cell $cells {
                lassign $cell name cell_master
                if {$cell_master eq $master && [lsearch $used $name] < 0 && [lsearch $taken $name] < 0} {
                    lappend taken $name
                    break
                }
            }
        }
        if {[llength $taken] != [llength $masters]} {
            continue
        }
        set tie_nets_fit 1
        foreach name $taken {
            foreach iterm [[find_inst $name] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![within_eco_layers [$iterm getNet]]} {
                    set tie_nets_fit 0
                }
            }
        }
        if {!$tie_nets_fit} {
            continue
        }
        lassign [center [find_inst [lindex $taken 0]]] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $taken
            set best_group $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare group holds $masters"
    }
    lappend used {*}$best
    lappend used_groups $best_group
    return [lmap name $best {find_inst $name}]
}

# Spare inputs leave their tie nets, and the cells lose dont_touch for the edit.
set touched {}
proc free_spare {inst} {
    global touched
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            lappend touched [$net getName]
            $iterm disconnect
        }
    }
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc expect_driver {net inst pin} {
    foreach iterm [[find_net $net] getITerms] {
        if {[[$iterm getInst] getName] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
            return
        }
    }
    error "eco: $net is not driven by $inst/$pin as in release 1.0"
}

# Routing of the edit starts from release 1.0's guides.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15
global_route -start_incremental

# LOOP.hold resets to 1
# The register keeps the inverted bit, so its reset to 0 reads as hold set. One inverter goes on its data and one on
# its output. The scan chain stays on the register's own output.
set hold_register {u_ring_node.loop_hold$_DFFE_PP0P_}
set hold_net u_ring_node.loop_hold
set scan_load {u_ring_node.delay_word[23]$_DFFE_PP0P_}
expect_driver $hold_net $hold_register Q
lassign [take_spares $hold_register {sg13g2_inv_1 sg13g2_inv_1}] data_inverter output_inverter
free_spare $data_inverter
free_spare $output_inverter

set register [find_inst $hold_register]
set data_net [[$register findITerm D] getNet]
set inverted_data [new_net eco1_loop_hold_d_n]
connect $data_inverter A $data_net
connect $data_inverter Y $inverted_data
connect $register D $inverted_data

set stored [new_net eco1_loop_hold_n]
connect $register Q $stored
connect [find_inst $scan_load] SCD $stored
connect $output_inverter A $stored
connect $output_inverter Y [find_net $hold_net]

# ID bits
# The read multiplexer decodes address 0x00 on one net, which enters bit 4 of the read value through the B1 input
# of one AOI. The decode net runs up to Metal5, so it is left as it is. A spare NAND2 takes over the AOI's other
# inputs, and the AOI, with those inputs tied low, gives the inverted ID select that bit 5 needs.
set id_select _01660_
set id_term _30450_
expect_driver $id_select _29668_ Y
set term [find_inst $id_term]
if {[[$term findITerm B1] getNet] ne [find_net $id_select]} {
    error "eco: $id_term/B1 is not on the ID select as in release 1.0"
}

# bit 4 from 1 to 0
lassign [take_spares $id_term {sg13g2_nand2_1}] bit4_nand
set tie_net [[$bit4_nand findITerm A] getNet]
free_spare $bit4_nand
connect $bit4_nand A [[$term findITerm A1] getNet]
connect $bit4_nand B [[$term findITerm A2] getNet]
connect $bit4_nand Y [[$term findITerm Y] getNet]
connect $term A1 $tie_net
connect $term A2 $tie_net
set id_select_n [new_net eco1_id_select_n]
connect $term Y $id_select_n

# bit 5 from 0 to 1
# bit 5 of the read value OR the ID select, ahead of the read_low[5] load mux
set bit5_value _02457_
set bit5_load _30466_
expect_driver $bit5_value _30465_ Y
if {[[[find_inst $bit5_load] findITerm A2] getNet] ne [find_net $bit5_value]} {
    error "eco: $bit5_load/A2 is not on read value bit 5 as in release 1.0"
}
lassign [take_spares $bit5_load {sg13g2_inv_1 sg13g2_nand2_1}] bit5_inverter bit5_nand
free_spare $bit5_inverter
free_spare $bit5_nand
set bit5_n [new_net eco1_read_bit5_n]
set bit5 [new_net eco1_read_bit5]
connect $bit5_inverter A [find_net $bit5_value]
connect $bit5_inverter Y $bit5_n
connect $bit5_nand A $bit5_n
connect $bit5_nand B $id_select_n
connect $bit5_nand Y $bit5
connect [find_inst $bit5_load] A2 $bit5

foreach name $used {
    [find_inst $name] setDoNotTouch 1
}
set touched [lsort -unique $touched]
puts "eco: spare cells used: $used"
puts "eco: nets touched: $touched"

# route the touched nets alone
# Their wires go and they are routed again on Metal2 and Metal3, with Metal1 at the pins, while every other net is
# made special for the route, so that the router leaves its wires where they are.
foreach name $touched {
    set net [find_net $name]
    if {![within_eco_layers $net]} {
        error "eco: $name runs on [wire_layers $net] in release 1.0"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set_net_routing -layers Metal2-Metal3 $name
}
set held {}
foreach net [$block getNets] {
    if {[lsearch -sorted $touched [$net getName]] < 0 && ![$net isSpecial]} {
        lappend held $net
        $net setSpecial
    }
}
puts "eco: [llength $held] nets held"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/11_eco_drc.rpt
foreach net $held {
    $net clearSpecial
}

# route checks with every net in place
# Antenna faults may be mended by routing alone, since a diode would change the base layers.
detailed_route -check_only -output_drc $results/11_eco_check.rpt
if {[file size $results/11_eco_check.rpt] > 0} {
    error "eco: routing violations in $results/11_eco_check.rpt"
}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rules"
}

# metal only
# The router must not have cured an antenna with a diode, and nothing else may have added or removed a cell.
set end_cells [llength [$block getInsts]]
if {$end_cells != $start_cells} {
    error "eco: $start_cells cells before the change, $end_cells after"
}

write_db $results/11_eco.odb
write_def $results/11_eco.def

# used spare cells, with their new function
set file [open $results/spares_used.txt w]
puts $file "instance cell x_um y_um"
foreach name $used {
    set inst [find_inst $name]
    set box [$inst getBBox]
    puts $file [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $file
