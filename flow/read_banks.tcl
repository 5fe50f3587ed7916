# Read data banks and their macros' clock
# A macro's read takes about 7 ns of the 7.5 ns period at slow, so its read data bank is timed as setup times it:
# the bank's early clock arrival plus the credit for their shared clock path, against the macro's late arrival.
# The tree builder feeds a macro and the 32 flip-flops of its bank from branches that part near the root, and the
# 5% derates on about 1.4 ns of clock path that they do not share cost 0.10 ns. So each macro's own leaves are
# replaced by two branch buffers on the net that fed them, placed at the macro's clock pins. The first drives the
# clock pins alone, with an edge of about 40 ps at slow. The second feeds the bank through four leaves, which
# clock it about a leaf's delay after its macro, and the gates of gated banks, which on the first buffer slowed
# a single-port macro's edge to 50.7 ps. That delay is useful skew, and the multiplier's first stage,
# which the applied table's bank launches, pays for it.
set branch_buffer sg13g2_buf_16
set bank_branch_buffer sg13g2_buf_8
set bank_leaf_buffer sg13g2_buf_8
set bank_leaf_size 8
set branch_parent_buffer sg13g2_buf_8

# clock pins by macro, and the gates of gated banks
set macro_clock_pins {
    RM_IHPSG13_2P_512x32_c2_bm_bist {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
    RM_IHPSG13_1P_512x32_c2_bm_bist {A_CLK A_BIST_CLK}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Clock buffers left without loads are taken out, up the tree, so that no branch ends open.
proc remove_unloaded_buffers {net} {
    set removed 0
    while {$net ne "NULL" && [net_load_count $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc new_clock_buffer {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc move_load {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

proc branch_read_banks {block} {
    set count 0
    set removed 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[dict exists $::macro_clock_pins [[$inst getMaster] getName]]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        set macro_name [$macro getName]
        set wrapper [string range $macro_name 0 [string last .u_macro $macro_name]]

        # the branch point is the net above the leaf that feeds the first clock pin
        set pins {}
        foreach pin [dict get $::macro_clock_pins $master] {
            lappend pins [$macro findITerm $pin]
        }
        set leaf [net_driver [[lindex $pins 0] getNet]]
        set branch_point [[$leaf findITerm A] getNet]

        # the branch buffer at the centre of the clock pins
        set xs {}
        set ys {}
        foreach iterm $pins {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        incr count
        set branch [new_clock_buffer $block $::branch_buffer "clkbranch_$count" $x $y]
        set branch_net [[$branch findITerm X] getNet]
        [$branch findITerm A] connect $branch_point
        set old_nets {}
        foreach iterm $pins {
            lappend old_nets [move_load $iterm $branch_net]
        }

        # bank flip-flops in groups of eight along the macro's edge, each under a leaf of a second branch beside
        # the first, so that the leaves' inputs do not slow the edge at the macro's pins
        set bank {}
        set gates {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string first $wrapper $name] != 0} {
                continue
            }
            set local [string map {\\ {}} [string range $name [string length $wrapper] end]]
            if {[string match {a_dout\[*} $local] && [[$inst getMaster] isSequential]} {
                lappend bank [list [[$inst getBBox] xMin] $inst]
            } elseif {$local in {u_gate_dout.u_cell u_gate_b_dout.u_cell}} {
                lappend gates [$inst findITerm CLK]
            }
        }
        if {[llength $bank] || [llength $gates]} {
            set bank_branch [new_clock_buffer $block $::bank_branch_buffer "clkbranch_${count}_bank" $x $y]
            [$bank_branch findITerm A] connect $branch_point
            set bank_net [[$bank_branch findITerm X] getNet]
        } else {
            set bank_net $branch_net
        }
        foreach iterm $gates {
            lappend old_nets [move_load $iterm $bank_net]
        }
        set bank [lsort -real -index 0 $bank]
        for {set first 0} {$first < [llength $bank]} {incr first $::bank_leaf_size} {
            set group [lrange $bank $first [expr {$first + $::bank_leaf_size - 1}]]
            set leaf_buffer [new_clock_buffer $block $::bank_leaf_buffer "clkbranch_${count}_[expr {$first / $::bank_leaf_size}]" $x $y]
            [$leaf_buffer findITerm A] connect $bank_net
            set leaf_net [[$leaf_buffer findITerm X] getNet]
            foreach entry $group {
                lappend old_nets [move_load [[lindex $entry 1] findITerm CLK] $leaf_net]
            }
        }
        foreach net [lsort -unique $old_nets] {
            incr removed [remove_unloaded_buffers $net]
        }
        # A weak buffer above the branch slowed the branch buffer's input, and the edge at the pins of lanes 1
        # and 3's tracked tables reached 50.4 ps.
        set parent [net_driver $branch_point]
        if {$parent ne "NULL" && [[$parent getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            $parent swapMaster [[ord::get_db] findMaster $::branch_parent_buffer]
        }
        set fanout [net_load_count $branch_point]
        puts "read banks: [string map {\\ {}} $wrapper] branch clkbranch_$count on [$branch_point getName] (fanout $fanout),\
            [llength $bank] bank flip-flops, [llength $gates] gates"
        if {$fanout > 8} {
            error "read banks: branch point [$branch_point getName] of [string map {\\ {}} $wrapper] has $fanout loads"
        }
    }
    puts "read banks: $count branches, $removed clock buffers without loads removed"
}

# Gated banks
# A gated bank is clocked after its gate, which the tree builder balances against the free branches, not against
# its macro. Such a bank gets buffers after its gate while its read has less setup slack than the target and
# less than the paths that it launches by more than a buffer's delay, so that the two stages share the slack.
set bank_buffer sg13g2_buf_4
set bank_buffer_step 0.10
set bank_slack_target 0.20

proc worst_pin_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc balance_read_banks {block} {
    set master [[ord::get_db] findMaster $::bank_buffer]
    set added 0
    foreach gate [$block getInsts] {
        set gate_name [$gate getName]
        if {![string match *.u_gate_b_dout.u_cell $gate_name] && ![string match *.u_gate_dout.u_cell $gate_name]} {
            continue
        }
        set wrapper [string map {\\ {}} [string range $gate_name 0 [string last .u_gate $gate_name]]]
        for {set round 0} {$round < 4} {incr round} {
            set data_pins {}
            set output_pins {}
            set pending [list [[$gate findITerm GCLK] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    set load_name [string map {\\ {}} [$load getName]]
                    if {[[$load getMaster] isSequential]} {
                        lappend data_pins [get_pins "$load_name/D"]
                        lappend output_pins [get_pins "$load_name/Q"]
                    } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                        lappend pending [[$load findITerm X] getNet]
                    }
                }
            }
            set read_slack [worst_pin_slack $data_pins]
            set launch_slack [worst_pin_slack $output_pins]
            if {$read_slack >= $::bank_slack_target || $read_slack + $::bank_buffer_step >= $launch_slack} {
                break
            }
            puts "read banks: ${wrapper} read slack [format %.3f $read_slack] ns, launch slack [format %.3f $launch_slack] ns"
            set gclk [[$gate findITerm GCLK] getNet]
            incr added
            set name "clkload[expr {90000 + $added}]"
            while {[$block findInst $name] ne "NULL"} {
                set name "clkload[expr {90000 + [incr added]}]"
            }
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "clknet_bank_$name"]
            $net setSigType CLOCK
            foreach iterm [$gclk getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            [$buffer findITerm A] connect $gclk
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
        }
    }
    puts "read banks: $added buffers after read data bank gates"
    return $added
}

# per macro, the clock at its pins and at its read data bank, and the read's slack
proc report_read_banks {block} {
    foreach macro [$block getInsts] {
        set master [[$macro getMaster] getName]
        if {![dict exists $::macro_clock_pins $master]} {
            continue
        }
        set macro_name [string map {\\ {}} [$macro getName]]
        set wrapper [string range $macro_name 0 [string last .u_macro $macro_name]]
        set pin [get_pins "$macro_name/A_CLK"]
        set data_pins [get_pins -quiet "${wrapper}a_dout*/D ${wrapper}dout*/D"]
        set clock_pins [get_pins -quiet "${wrapper}a_dout*/CLK ${wrapper}dout*/CLK"]
        set early {}
        set late {}
        foreach clock_pin $clock_pins {
            lappend early [get_property $clock_pin arrival_min_rise]
            lappend late [get_property $clock_pin arrival_max_rise]
        }
        puts [format "read bank %-36s macro %.3f/%.3f bank %.3f/%.3f slew %.3f slack %.3f" $wrapper \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [get_property $pin slew_max] \
            [worst_pin_slack $data_pins]]
    }
}
