set previous 10_route
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# release 2.0's cells, as the edit stage recorded them
set release_cells {}
set file [open $::env(ECO_RELEASE_CELLS)]
while {[gets $file line] >= 0} {
    dict set release_cells [lindex $line 0] [lrange $line 1 end]
}
close $file

# timing on the routed ECO's corner parasitics
foreach scene [get_scenes] {
    puts "eco2 repair before: [get_name $scene] setup [format %.4f [worst_slack -max -scene [get_name $scene]]]\
        hold [format %.4f [worst_slack -min -scene [get_name $scene]]]"
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold and setup repairs act on the ECO's own nets and cells. Release cells stay where they are and as they are.
set held_cells {}
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        if {![regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
            lappend held_cells [$inst getName]
        }
    }
}
set eco_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set eco_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial]} {
        lappend held_nets [$net getName]
    }
}
# A release net that the change took over a limit (a wire of the ECO beside it adds coupling) is free for the
# design repair too; its cells stay as they are.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
set over {}
foreach line [split $violations \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
            dict set over [get_full_name $net] 1
        }
    }
}
set held_nets [lmap name $held_nets {expr {[dict exists $over $name] ? [continue] : $name}}]
puts "eco2 repair: [dict size $over] nets over a limit free for the design repair: [dict keys $over]"
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# plain fill makes way for the repair's cells
set removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        if {[dict exists $release_cells [$inst getName]]} {
            continue
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "eco2 repair: $removed of the ECO's own fill cells removed"

set hold_margin 0.1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}

set diode sg13g2_antennanp
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/11_eco_drc.rpt]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode -ratio_margin 30
    detailed_route {*}$route_options
}
filler_placement -prefix ECO2_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Every release cell that the ECO kept is where release 2.0 put it, with its master and orientation.
set moved 0
dict for {name record} $release_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco2 frozen: $name is gone"
        incr moved
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $record} {
        puts "eco2 frozen: $name is now [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient], was $record"
        incr moved
    }
}
if {$moved > 0} {
    error "eco2: $moved release cells changed"
}
puts "eco2 frozen: [dict size $release_cells] release cells in place"

write_db $results/11_eco.odb
write_def $results/11_eco.def
