set previous 5_place
source flow/load.tcl

set block [ord::get_db_block]

# observe banks at their macros
source flow/test_points.tcl
observe_place $block

# Follows a clock net back through buffers, inverters and clock gates to the port that drives it.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set inputs [linsert $inputs [expr {[[$iterm getMTerm] getName] eq "CLK" ? 0 : "end"}] $iterm]
            }
        }
        if {![llength $inputs]} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# scan flip-flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    set location [$inst getLocation]
    set entry [list $inst {*}$location]
    switch -- $port {
        clk { lappend core_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default { error "stitch: [$inst getName] is clocked from '$port'" }
    }
}

# chains by location
# The core flip-flops are cut into horizontal bands of equal count, one a chain, and each band is walked east along
# its lower half and back west along its upper half.
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -integer -index 2 $core_flops]
set chains {}
set band_size [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    dict set chains $chain [lmap entry [concat $east $west] {lindex $entry 0}]
}
set ring_flops [lsort -integer -index 1 [lsort -integer -index 2 $ring_flops]]
dict set chains $ring_chain [lmap entry $ring_flops {lindex $entry 0}]

# A chain never ends on a synchronizer stage, since the scan output would then read a stage that must feed only the next one.
dict for {chain flops} $chains {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $synchronizer_pattern [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "stitch: chain $chain holds only synchronizer stages"
    }
    set last [lindex $flops $index]
    dict set chains $chain [concat [lreplace $flops $index $index] [list $last]]
}

# stitching
dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $net
        }
    }

    # the RTL ties the scan output low until the chain reaches it
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    puts "stitch: chain $chain, [llength $flops] flip-flops"
}

# port buffers, scan enable tree and electrical repair
buffer_ports
repair_design
detailed_placement

# setup repair on a legal placement
# Legalizing after the first repair moves some cells by over 250 um, so setup is repaired only once the cells
# stand legal, and again after the second legalization.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/6_stitch.odb
