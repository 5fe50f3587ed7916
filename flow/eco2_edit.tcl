set previous start
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the layout as release 2.0 left it
set start_insts {}
set file [open $results/eco2_start_cells.txt w]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $file
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "eco2 start: [dict size $start_insts] cells, [dict size $start_nets] nets"
if {[llength $eco_removed_flops] > 0} {
    error "eco2: the patch removes registers ($eco_removed_flops), which this stage does not edit"
}
global_route -start_incremental

# new cells and nets of the patched cones
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach flop $eco_flops {
    lassign $flop name master
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

# A constant input gets a tie cell of its own beside its load, as the release's ties are.
set tie_count 0
proc tie_net {value} {
    global block db tie_count new_insts
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] eco2_tie_$tie_count]
    set net [odb::dbNet_create $block eco2_tie_net_$tie_count]
    [find_iterm $inst $pin] connect $net
    lappend new_insts $inst
    incr tie_count
    return $net
}

proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
        }
        old {
            set net [[find_iterm [find_inst $name] $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        const {
            return [tie_net $name]
        }
    }
    if {$net eq "NULL"} {
        error "eco2: no net for $reference"
    }
    return $net
}

foreach connection $eco_connections {
    lassign $connection name pin reference
    [find_iterm [find_inst $name] $pin] connect [resolve $reference]
}

# changed endpoints onto their new cones
set touched_nets {}
foreach connection $eco_reconnect {
    lassign $connection name pin reference
    if {$name eq "port"} {
        error "eco2: output port $pin changed, which this stage does not edit"
    }
    set iterm [find_iterm [find_inst $name] $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    set net [resolve $reference]
    $iterm connect $net
}
puts "eco2 patch: [llength $eco_cells] cells, [llength $eco_flops] registers, [llength $eco_nets] nets,\
    [llength $eco_reconnect] pins reconnected"

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Port-B test data at each two-port macro
# The patched RTL drives all 384 B_BIST_DIN pins from one gate, the command data held low while scan_en is high. The
# command data already reaches every bit of every macro on the port-A test data tree, and each B_BIST_DIN pin lies
# beside the A_BIST_DIN pin of its bit. Each net of that tree at a macro therefore gets a gate of its own, which
# drives the port-B pins beside the port-A pins of the net, in place of one net across the die. Equivalence with the
# patched synthesis is proved at sign-off.
set local_gates 0
set fixed_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $two_port_master} {
        continue
    }
    set data_net [[find_iterm $inst {B_BIST_DIN[0]}] getNet]
    if {[dict exists $start_nets [$data_net getName]]} {
        error "eco2: [$inst getName]/B_BIST_DIN is not driven by the patch"
    }
    set groups {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set iterm [find_iterm $inst "B_BIST_DIN\[$bit\]"]
        if {[$iterm getNet] ne $data_net} {
            error "eco2: [$inst getName]/B_BIST_DIN\[$bit\] is not on the same net as bit 0"
        }
        dict lappend groups [[[find_iterm $inst "A_BIST_DIN\[$bit\]"] getNet] getName] $bit
    }
    dict for {a_name bits} $groups {
        set a_net [$block findNet $a_name]
        if {[load_count $a_net] >= 8} {
            error "eco2: $a_name has no room for another load"
        }
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] eco2_bdata_gate_$local_gates]
        set net [odb::dbNet_create $block eco2_bdata_$local_gates]
        [find_iterm $gate B_N] connect $a_net
        [find_iterm $gate A] connect [[$block findBTerm scan_en] getNet]
        [find_iterm $gate Y] connect $net
        foreach bit $bits {
            set iterm [find_iterm $inst "B_BIST_DIN\[$bit\]"]
            $iterm disconnect
            $iterm connect $net
        }
        # beside the driver of the port-A net, which sits in the rows next to the pins
        foreach iterm [$a_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                $gate setLocation [$box xMax] [$box yMin]
            }
        }
        $gate setPlacementStatus PLACED
        lappend new_insts $gate
        dict set fixed_places [$gate getName] 1
        incr local_gates
    }
}

# new cells that nothing reads any more, after the local gates
set live_names [lmap inst $new_insts {$inst getName}]
set sweeping 1
set dead 0
while {$sweeping} {
    set sweeping 0
    set kept {}
    foreach name $live_names {
        set inst [$block findInst $name]
        set read 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set read 1
                    }
                }
                if {[llength [[$iterm getNet] getBTerms]] > 0} {
                    set read 1
                }
            }
        }
        if {$read || [lsearch $::scan_masters [[$inst getMaster] getName]] >= 0} {
            lappend kept $name
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr dead
        set sweeping 1
    }
    set live_names $kept
}
set new_insts [lmap name $live_names {$block findInst $name}]
puts "eco2 port-B data: $local_gates local gates, $dead patch cells left unread and removed"

# new registers on the scan chain and the clock tree
# Each goes beside a register of the same controller: its clock from the leaf net with the fewest sinks, its scan
# input where that register's scan output went, its scan enable from that register's.
# the chain of a scan register, traced back through its scan inputs to a scan-in port
proc chain_of {inst} {
    set block [ord::get_db_block]
    for {set steps 0} {$steps < 100000} {incr steps} {
        set net [[$inst findITerm SCD] getNet]
        while 1 {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
                    return $chain
                }
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                error "eco2: the scan path of [$inst getName] ends at [$net getName]"
            }
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set net [[$driver findITerm A] getNet]
                continue
            }
            if {[$driver findITerm SCD] eq "NULL"} {
                error "eco2: the scan path of [$inst getName] meets [$driver getName] ($master)"
            }
            break
        }
        set inst $driver
    }
    error "eco2: no scan-in port behind [$inst getName]"
}

set chain_growth {}
set inserted_flops 0
foreach flop $eco_flops {
    lassign $flop name master clock reset_like
    set inst [find_inst $name]
    lassign $clock kind gate pin
    set neighbour NULL
    set fewest 1000
    foreach candidate [$block getInsts] {
        if {![string match u_mbist.* [$candidate getName]] || [$candidate getName] eq $name} {
            continue
        }
        if {[lsearch $::scan_masters [[$candidate getMaster] getName]] < 0} {
            continue
        }
        set sinks [llength [[[find_iterm $candidate CLK] getNet] getITerms]]
        if {$sinks < $fewest} {
            set fewest $sinks
            set neighbour $candidate
        }
    }
    if {$neighbour eq "NULL" || $fewest > 8} {
        error "eco2: no clock leaf with room for $name"
    }
    [find_iterm $inst CLK] connect [[find_iterm $neighbour CLK] getNet]
    if {$reset_like ne ""} {
        set reset_net [[find_iterm [find_inst $reset_like] RESET_B] getNet]
        [find_iterm $inst RESET_B] connect $reset_net
        puts "eco2 register $name: reset from the net of $reset_like/RESET_B"
    }
    [find_iterm $inst SCE] connect [[find_iterm $neighbour SCE] getNet]
    dict set touched_nets [[[find_iterm $neighbour SCE] getNet] getName] 1

    # the scan input that the neighbour's output reaches, through hold buffers if any
    set next NULL
    set pending [list [[find_iterm $neighbour Q] getNet]]
    while {[llength $pending] > 0 && $next eq "NULL"} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $iterm
                break
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $load_master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    if {$next eq "NULL"} {
        error "eco2: no scan successor of [$neighbour getName]"
    }
    set chain_net [$next getNet]
    $next disconnect
    [find_iterm $inst SCD] connect $chain_net
    $next connect [[find_iterm $inst Q] getNet]
    dict set touched_nets [$chain_net getName] 1
    lassign [center $neighbour] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict incr chain_growth [chain_of $neighbour]
    puts "eco2 register $name: clock and scan enable beside [$neighbour getName], scan input from\
        [$chain_net getName], scan output to [[$next getInst] getName]/SCD"
    incr inserted_flops
}

# the chain record of release 2.0's stitching, with the ECO's registers
set file [open $::env(ECO_STITCH_RECORD)]
set record [read $file]
close $file
set file [open $results/6_stitch.log w]
foreach line [split $record \n] {
    if {[regexp {^stitch: chain ([0-9]+), ([0-9]+) flip-flops(.*)$} $line -> chain length rest]} {
        if {[dict exists $chain_growth $chain]} {
            set length [expr {$length + [dict get $chain_growth $chain]}]
        }
        puts $file "stitch: chain $chain, $length flip-flops$rest"
    }
}
close $file
puts "eco2 chains: $chain_growth registers added by chain"

# old cone cells that nothing reads any more
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name $eco_sweep {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set read 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0} {
                    set read 1
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        set read 1
                    }
                }
            }
        }
        if {$read} {
            continue
        }
        set inst_nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend inst_nets [$iterm getNet]
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $inst_nets {
            dict set touched_nets [$net getName] 1
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched_nets [$net getName]
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}
set removed_masters {}
foreach item $removed {
    dict incr removed_masters [lindex $item 1]
}
puts "eco2 sweep: [llength $removed] old cells removed ($removed_masters)"

# first places: each new cell at the mean of the pins that it connects to, new cells taking the places of the
# round before
proc pin_places {inst places} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $places [$other_inst getName]]} {
                lassign [dict get $places [$other_inst getName]] x y
            } elseif {![dict exists $::start_insts [$other_inst getName]]} {
                continue
            } else {
                set box [$other getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set flop_names $fixed_places
foreach flop $eco_flops {
    dict set flop_names [lindex $flop 0] 1
}
set places {}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set places [$inst getName] [center $inst]
    }
}
for {set round 0} {$round < 4} {incr round} {
    set next_places $places
    foreach inst $new_insts {
        if {[dict exists $flop_names [$inst getName]]} {
            continue
        }
        set place [pin_places $inst $places]
        if {$place ne ""} {
            dict set next_places [$inst getName] $place
        }
    }
    set places $next_places
}
foreach inst $new_insts {
    if {![dict exists $places [$inst getName]]} {
        error "eco2: no place for [$inst getName]"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A new load on a buffered tree (reset, scan enable, a wide command) goes to the tree's net whose driver lies
# nearest, among those with fewer than eight loads, so that the tree itself stays as it was.
proc tree_nets {root} {
    set found [list $root]
    set seen [list $root]
    set pending [list [list $root 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $::new_names [$inst getName]]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [[$inst findITerm X] getNet]
                set output_inverted $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                set output_inverted [expr {!$inverted}]
            } else {
                continue
            }
            if {$output eq "NULL" || [lsearch $seen $output] >= 0} {
                continue
            }
            lappend seen $output
            lappend pending [list $output $output_inverted]
            if {!$output_inverted} {
                lappend found $output
            }
        }
    }
    return $found
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set retapped 0
proc retap {iterm x y} {
    global start_nets retapped
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || ![dict exists $start_nets [$net getName]]} {
        return
    }
    set tree [tree_nets $net]
    if {[llength $tree] < 2 && [load_count $net] <= 8} {
        return
    }
    set best $net
    set best_distance {}
    foreach candidate $tree {
        if {[load_count $candidate] >= 8} {
            continue
        }
        set place [driver_place $candidate]
        if {$place eq ""} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        dict set ::touched_nets [$best getName] 1
        incr retapped
    }
}
foreach inst $new_insts {
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
            retap $iterm $x $y
        }
    }
}
foreach connection $eco_reconnect {
    lassign $connection name pin
    set iterm [find_iterm [find_inst $name] $pin]
    set box [$iterm getBBox]
    retap $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
puts "eco2 taps: $retapped new loads moved to the nearest net of their tree"
# Repairs may buffer the new nets, and release nets only where the new loads took them over the fanout limit.
set repair_nets {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && (![dict exists $start_nets [$net getName]] || [load_count $net] > 8)} {
            dict set repair_nets [$net getName] 1
        }
    }
}
foreach connection $eco_reconnect {
    lassign $connection name pin reference
    set net [[find_iterm [find_inst $name] $pin] getNet]
    if {![dict exists $start_nets [$net getName]] || [load_count $net] > 8} {
        dict set repair_nets [$net getName] 1
    }
}
puts "eco2 repair nets: [dict size $repair_nets]"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -group_path_count 3

# Room for the new cells: the fill around each comes out. Release cells are held in place, and only new cells
# move when the placement is legalized.
set bin [expr {int(20.0 * $dbu)}]
set fill_bins {}
foreach fill [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap)_} [[$fill getMaster] getName]]} {
        set box [$fill getBBox]
        dict lappend fill_bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $fill
    }
}
set fill_removed {}
proc make_room {halo_um {boxes {}}} {
    global block dbu bin fill_bins fill_removed start_insts
    set halo [expr {int($halo_um * $dbu)}]
    if {[llength $boxes] == 0} {
        foreach inst [$block getInsts] {
            if {![dict exists $start_insts [$inst getName]]} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        set x0 [expr {$box_x0 - 2 * $halo}]
        set x1 [expr {$box_x1 + 2 * $halo}]
        set y0 [expr {$box_y0 - $halo}]
        set y1 [expr {$box_y1 + $halo}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $fill_bins [list $bx $by]]} {
                    continue
                }
                set kept {}
                foreach fill [dict get $fill_bins [list $bx $by]] {
                    set fill_box [$fill getBBox]
                    if {[$fill_box xMax] > $x0 && [$fill_box xMin] < $x1 && [$fill_box yMax] > $y0 \
                        && [$fill_box yMin] < $y1} {
                        lappend fill_removed [list [$fill getName] [[$fill getMaster] getName]]
                        odb::dbInst_destroy $fill
                    } else {
                        lappend kept $fill
                    }
                }
                dict set fill_bins [list $bx $by] $kept
            }
        }
    }
}

# Repairs act on the new and touched nets only: every other net and every release cell is held.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        if {![regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
            lappend held_cells [$inst getName]
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $repair_nets [$net getName]] \
        && ![$net isSpecial]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
make_room 4.0

repair_design
make_room 2.0
detailed_placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout}
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_insts [$inst getName]]
    }
}
set removed_kinds {}
foreach item $fill_removed {
    dict incr removed_kinds [lindex $item 1]
}
puts "eco2 room: [llength $fill_removed] fill and decap cells removed ($removed_kinds)"
check_placement -verbose

# Only the nets that the change touched are routed again. Every other net is made special for the route, so that
# the router leaves its wires where release 2.0 put them.
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
# Nets whose low wires cover a pin of a new cell keep their wires too, but may move where the new pins need the
# room. Clock nets move only where they lie on a pin, since a moved clock wire changes the tree's latencies.
# The nets to free are found on the start layout's DEF, for boxes around the new pins: a wide margin for signal
# nets, a narrow one for clock nets.
proc nearby_nets {margin_um file_name} {
    global block dbu start_insts results
    set margin [expr {int($margin_um * $dbu)}]
    set file [open $results/$file_name.boxes w]
    foreach inst [$block getInsts] {
        if {[dict exists $start_insts [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            puts $file "[expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}]\
                [expr {[$box yMax] + $margin}]"
        }
    }
    close $file
    exec python3 flow/eco2_nearby_nets.py --def $::env(ECO_START_DEF) --boxes $results/$file_name.boxes \
        --out $results/$file_name.txt
    set names {}
    set file [open $results/$file_name.txt]
    while {[gets $file name] >= 0} {
        lappend names $name
    }
    close $file
    return $names
}
set free_nets {}
foreach name [nearby_nets 1.5 eco2_nearby_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match clknet_* $name]} {
        dict set free_nets $name 1
    }
}
set free_clock_nets 0
foreach name [nearby_nets 0.3 eco2_nearby_clock_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet_* $name])} {
        dict set free_nets $name 1
        incr free_clock_nets
    }
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
        lappend held $net
        $net setSpecial
    }
}
puts "eco2 route: $rerouted nets routed again, [dict size $free_nets] nets near new cells free to move\
    ($free_clock_nets clock nets), [llength $held] nets held"
global_route -end_incremental

set diode sg13g2_antennanp
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/10_route_drc.rpt]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_route {*}$route_options
}
foreach net $held {
    $net clearSpecial
}

# route checks with every net in place
detailed_route -check_only -output_drc $results/10_route_check.rpt
puts "eco2 route check: [file size $results/10_route_check.rpt] bytes of violations, [check_antennas] antenna nets"
filler_placement -prefix ECO2_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# record of the change
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
set file [open $results/eco2_changes.txt w]
puts $file "added [tcl::mathop::+ 0 {*}[dict values $added]]: $added"
puts $file "removed cone cells [llength $removed]: $removed_masters"
puts $file "removed fill [llength $fill_removed]"
foreach item $removed {
    puts $file "removed [lindex $item 0] [lindex $item 1]"
}
foreach item $fill_removed {
    puts $file "removed [lindex $item 0] [lindex $item 1]"
}
close $file

# The release cells that the edit removed are the exceptions of sign-off's frozen placement.
set file [open $results/eco2_frozen.toml w]
puts $file "# generated by flow/eco2_edit.tcl: the release cells that ECO 2 removed"
puts $file "\[frozen\]"
puts $file "except = \["
foreach item $removed {
    puts $file "  \"[string map {\\ \\\\} [lindex $item 0]]\","
}
puts $file "\]"
close $file

# release cells that the ECO kept, for the repair stage and the frozen table
set file [open $results/eco2_release_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $file

write_db $results/10_route.odb
write_def $results/10_route.def
