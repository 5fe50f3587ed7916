# Test points at the macro inputs
# Each memory wrapper's observe bank takes exclusive-or groups of its macro's functional input pins. A test point
# must sit at the pin's end of its net, after every buffer, inverter and hold delay cell, or the cells beyond it
# reach nothing but the macro and no test sees them. Synthesis shares the groups' gates between wrappers whose
# pins carry one signal (the accumulators of a lane, the applied tables of all lanes), so the first proc gives each
# observe flip-flop a cone of its own. The second, run after every hold repair, moves each test point's input from
# wherever it sits on the pin's chain of buffers to the net on the pin itself.

# Test points are put this far out from their macro pins, past the read data registers, which need the room at
# the pins for the 6.6 ns read.
set observe_offset 30.0
set observe_pattern {*.observe\\\[*\\\]*}
set repeater_pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set macro_input_pins {
    RM_IHPSG13_2P_512x32_c2_bm_bist {A_ADDR* A_MEN A_REN B_ADDR* B_MEN B_WEN B_DIN*}
    RM_IHPSG13_1P_512x32_c2_bm_bist {A_ADDR* A_MEN A_WEN A_REN A_DIN*}
}

proc observe_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $::observe_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Cells whose every output reaches only observe flip-flops, with the flip-flops that each reaches. Starts from
# every combinational cell in the flip-flops' fan-in cones and drops a cell that drives anything else, until none
# is left to drop.
proc observe_cones {block} {
    set pure [dict create]
    set pending {}
    foreach flop [observe_flops $block] {
        dict set ::observe_flop [$flop getName] 1
        foreach iterm [input_iterms $flop] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        dict set pure [$inst getName] $inst
        foreach iterm [input_iterms $inst] {
            lappend pending [$iterm getNet]
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $pure] {
            set inst [dict get $pure $name]
            set keep 1
            set outputs [output_nets $inst]
            if {![llength $outputs]} {
                set keep 0
            }
            foreach net $outputs {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_name [[$load getInst] getName]
                    if {[dict exists $pure $load_name]} {
                        continue
                    }
                    if {[dict exists $::observe_flop $load_name] && [[$load getMTerm] getName] eq "D"} {
                        continue
                    }
                    set keep 0
                }
                if {[llength [$net getBTerms]]} {
                    set keep 0
                }
            }
            if {!$keep} {
                dict unset pure $name
                set changed 1
            }
        }
    }
    return $pure
}

# observe flip-flops reached by a pure cell, by name
proc reached_flops {inst pure memo_name} {
    upvar #0 $memo_name memo
    set name [$inst getName]
    if {[info exists memo($name)]} {
        return $memo($name)
    }
    set flops {}
    foreach net [output_nets $inst] {
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set load_name [$load_inst getName]
            if {[dict exists $::observe_flop $load_name]} {
                lappend flops $load_name
            } elseif {[dict exists $pure $load_name]} {
                lappend flops {*}[reached_flops $load_inst $pure $memo_name]
            }
        }
    }
    set memo($name) [lsort -unique $flops]
    return $memo($name)
}

# Gives every observe flip-flop a cone of its own: a cone gate that also feeds another flip-flop is copied, with
# the copy's inputs taken the same way, so that the logic stays that of synthesis.
proc observe_unshare {block} {
    set pure [observe_cones $block]
    observe_reach_all $pure
    set copies 0
    foreach flop [observe_flops $block] {
        set flop_name [$flop getName]
        array unset owned
        foreach iterm [input_iterms $flop] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                set net [observe_own_net $block [$iterm getNet] $flop_name $pure owned copies]
                if {$net ne [$iterm getNet]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
        }
    }
    puts "test points: $copies cone gates copied so that each observe flip-flop has a cone of its own"
    return $copies
}

proc observe_own_net {block net flop_name pure owned_name copies_name} {
    upvar $owned_name owned
    upvar $copies_name copies
    set key [$net getName]
    if {[info exists owned($key)]} {
        return $owned($key)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $pure [[$driver getInst] getName]]} {
        set owned($key) $net
        return $net
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set reach $::observe_reach($name)
    if {[llength $reach] <= 1} {
        foreach iterm [input_iterms $inst] {
            set own [observe_own_net $block [$iterm getNet] $flop_name $pure owned copies]
            if {$own ne [$iterm getNet]} {
                $iterm disconnect
                $iterm connect $own
            }
        }
        set owned($key) $net
        return $net
    }

    # shared: copy it for this flip-flop, and leave the original to the others
    incr copies
    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_observe$copies"]
    set copy_net [odb::dbNet_create $block "[$net getName]_observe$copies"]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq $net} {
                [$copy findITerm $pin] connect $copy_net
            }
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [observe_own_net $block [$iterm getNet] $flop_name $pure owned copies]
        }
    }
    set ::observe_reach($name) [lsearch -all -inline -not -exact $reach $flop_name]
    set ::observe_reach([$copy getName]) [list $flop_name]
    dict set pure [$copy getName] $copy
    set owned($key) $copy_net
    return $copy_net
}

# the wrapper of a macro or an observe flip-flop: its name up to the last level
proc wrapper_of {name} {
    return [string range $name 0 [string last . $name]]
}

# Functional input pins of a macro instance that scan observes, or nothing for another cell.
proc observed_pins {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::macro_input_pins $master]} {
        return {}
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        foreach pattern [dict get $::macro_input_pins $master] {
            if {[string match $pattern $pin] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
                break
            }
        }
    }
    return $pins
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::repeater_pattern {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# The test points of one macro pin: the inputs of its own wrapper's observe cone found on the pin's chain of
# buffers, inverters and delay cells, or on a branch beside it, since the repairs split a net's loads over several
# buffers. Returns the inversions from the chain's top to the pin, and for each test point its input, its net and
# the inversions from the top to that net.
proc pin_test_points {pin_iterm pure} {
    set wrapper [wrapper_of [[$pin_iterm getInst] getName]]
    set pin_net [$pin_iterm getNet]

    # up from the pin
    set net $pin_net
    set parity 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        if {![is_repeater $driver_inst] || [dict exists $pure [$driver_inst getName]]} {
            break
        }
        set inputs [input_iterms $driver_inst]
        if {[llength $inputs] != 1} {
            break
        }
        if {[string match sg13g2_inv_* [[$driver_inst getMaster] getName]]} {
            set parity [expr {!$parity}]
        }
        set net [[lindex $inputs 0] getNet]
    }

    # down from the top through every branch of repeaters
    set points {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net net_parity
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set load_name [$load_inst getName]
            # A buffer that the repairs put in front of the test points of several wrappers is walked
            # through like the chain's own buffers, so that each wrapper finds its own test points behind it.
            set flops {}
            if {[dict exists $::observe_flop $load_name]} {
                set flops [list $load_name]
            } elseif {[dict exists $pure $load_name]} {
                set flops $::observe_reach($load_name)
            }
            set own [expr {[llength $flops] > 0}]
            foreach flop $flops {
                if {[wrapper_of $flop] ne $wrapper} {
                    set own 0
                }
            }
            if {$own} {
                lappend points [list $load $net $net_parity]
            } elseif {[is_repeater $load_inst] && ![dict exists $::observe_flop $load_name]} {
                set branch_parity $net_parity
                if {[string match sg13g2_inv_* [[$load_inst getMaster] getName]]} {
                    set branch_parity [expr {!$net_parity}]
                }
                foreach branch [output_nets $load_inst] {
                    lappend pending [list $branch $branch_parity]
                }
            }
        }
    }
    return [list $parity $points]
}

proc observe_reach_all {pure} {
    array unset ::observe_reach
    foreach name [dict keys $pure] {
        reached_flops [dict get $pure $name] $pure ::observe_reach
    }
}

# Moves each test point's input to the net on its macro pin, each input taken by one pin only. Where the chain
# between the two nets inverts, an inverter is put in the test point's branch, so that the logic stays that of
# synthesis. Returns the number of pins left without a test point.
proc observe_retap {block} {
    set pure [observe_cones $block]
    observe_reach_all $pure
    set moved 0
    set inverted 0
    set observed 0
    set untapped {}
    set inverter [[ord::get_db] findMaster sg13g2_inv_1]
    foreach inst [$block getInsts] {
        foreach pin_iterm [observed_pins $inst] {
            set pin_net [$pin_iterm getNet]
            lassign [pin_test_points $pin_iterm $pure] pin_parity points
            set tapped 0
            foreach point $points {
                lassign $point load net net_parity
                set load_inst [$load getInst]
                set load_key "[$load_inst getName]/[[$load getMTerm] getName]"
                if {[info exists taken($load_key)]} {
                    continue
                }
                set taken($load_key) 1
                set tapped 1
                if {$net eq $pin_net} {
                    continue
                }
                $load disconnect
                if {$net_parity == $pin_parity} {
                    $load connect $pin_net
                } else {
                    incr inverted
                    set name "observe_inverter_$inverted"
                    while {[$block findInst $name] ne "NULL"} {
                        set name "observe_inverter_${inverted}_[incr suffix]"
                    }
                    set cell [odb::dbInst_create $block $inverter $name]
                    set cell_net [odb::dbNet_create $block "${name}_out"]
                    [$cell findITerm A] connect $pin_net
                    [$cell findITerm Y] connect $cell_net
                    $load connect $cell_net
                    if {[$load_inst isPlaced]} {
                        $cell setLocation {*}[$load_inst getLocation]
                        $cell setPlacementStatus PLACED
                    }
                }
                incr moved
            }
            if {$tapped} {
                incr observed
            } else {
                lappend untapped "[$inst getName]/[[$pin_iterm getMTerm] getName]"
            }
        }
    }
    puts "test points: $observed macro pins observed, $moved test point inputs moved to their pin's net, $inverted\
        through an added inverter"
    foreach name $untapped {
        puts "test points: no test point on $name"
    }
    return [llength $untapped]
}

# Puts the observe cones by their macro pins after the global placement: each test point's gate out from its pin, the
# rest of the cone and the flip-flop at the middle of the pins that it observes. The placer had put them by the
# nets of synthesis, where a test point sits on its source register's net, which for the applied tables' write
# port lies in the engine. Once the test points move to the pins' nets, such a cone would pull long wires from the
# pins, which slow the pins' edges and raise the macros' hold times.
proc observe_place {block} {
    set offset [expr {int($::observe_offset * [$block getDbUnitsPerMicron])}]
    set pure [observe_cones $block]
    observe_reach_all $pure
    array unset at_flop
    array unset at_cell
    foreach inst [$block getInsts] {
        foreach pin_iterm [observed_pins $inst] {
            lassign [pin_test_points $pin_iterm $pure] pin_parity points
            set box [$pin_iterm getBBox]
            set macro_box [$inst getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
                set y [expr {$y - $offset}]
            } else {
                set y [expr {$y + $offset}]
            }
            set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
            foreach point $points {
                set load_name [[[lindex $point 0] getInst] getName]
                if {[dict exists $::observe_flop $load_name]} {
                    lappend at_flop($load_name) $xy
                } else {
                    lappend at_cell($load_name) $xy
                    foreach flop $::observe_reach($load_name) {
                        lappend at_flop($flop) $xy
                    }
                }
            }
        }
    }
    foreach name [array names at_flop] {
        set target($name) [middle $at_flop($name)]
    }
    set placed 0
    foreach flop [observe_flops $block] {
        if {[info exists target([$flop getName])]} {
            $flop setLocation {*}$target([$flop getName])
            incr placed
        }
    }
    foreach name [dict keys $pure] {
        set flops $::observe_reach($name)
        if {[info exists at_cell($name)]} {
            set xy [middle $at_cell($name)]
        } elseif {[llength $flops] == 1 && [info exists target([lindex $flops 0])]} {
            set xy $target([lindex $flops 0])
        } else {
            continue
        }
        [dict get $pure $name] setLocation {*}$xy
        incr placed
    }

    # each bank's clock gate at the middle of its flip-flops, so that the branch behind it stays short
    foreach inst [$block getInsts] {
        if {![string match *.u_gate_observe.* [$inst getName]]} {
            continue
        }
        set points {}
        foreach name [array names target] {
            if {[wrapper_of $name] eq [wrapper_of [string range [$inst getName] 0 \
                    [expr {[string first .u_gate_observe. [$inst getName]]}]]]} {
                lappend points $target($name)
            }
        }
        if {[llength $points]} {
            $inst setLocation {*}[middle $points]
            incr placed
        }
    }
    puts "test points: $placed observe flip-flops, cone gates and clock gates put by their macro pins"
}

proc middle {points} {
    set xs 0.0
    set ys 0.0
    foreach point $points {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
    }
    return [list [expr {int($xs / [llength $points])}] [expr {int($ys / [llength $points])}]]
}
