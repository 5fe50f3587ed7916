# Read data banks and their macros' clock
# A gated bank that captures a macro's read data must not be clocked earlier than its macro, since the read takes
# 6.97 ns of the period at slow. The tree builder balances a gated branch against the free ones, not against a
# macro, and where it fed a macro's clock pins over a long wire across a macro row the macro came 0.42 ns after its
# port-B read bank, which read +0.448 ns. Such a bank gets buffers after its gate until it is clocked with its
# macro. The arrivals are the session's, so the clock tree stage judges them on placement estimates and the last
# repairs on the routed layout's parasitics.
set bank_buffer sg13g2_buf_4
set bank_tolerance 0.03

proc balance_read_banks {block} {
    set master [[ord::get_db] findMaster $::bank_buffer]
    set added 0
    foreach gate [$block getInsts] {
        set gate_name [$gate getName]
        if {[string match *.u_gate_b_dout.u_cell $gate_name]} {
            set clock_pin B_CLK
        } elseif {[string match *.u_gate_dout.u_cell $gate_name]} {
            set clock_pin A_CLK
        } else {
            continue
        }
        set wrapper [string map {\\ {}} [string range $gate_name 0 [string last .u_gate $gate_name]]]
        set macro_pin [get_pins "${wrapper}u_macro/$clock_pin"]
        for {set round 0} {$round < 6} {incr round} {
            set macro_arrival [get_property $macro_pin arrival_max_rise]
            set bank {}
            set pending [list [[$gate findITerm GCLK] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {[[$load getMaster] isSequential]} {
                        lappend bank [get_property [get_pins "[string map {\\ {}} [$load getName]]/CLK"] \
                            arrival_max_rise]
                    } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                        lappend pending [[$load findITerm X] getNet]
                    }
                }
            }
            set bank_arrival [expr {[tcl::mathop::+ {*}$bank] / [llength $bank]}]
            if {$macro_arrival - $bank_arrival <= $::bank_tolerance} {
                break
            }
            puts "read banks: ${wrapper} bank at [format %.3f $bank_arrival] ns, macro at [format %.3f $macro_arrival] ns"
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
