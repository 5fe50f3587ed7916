set previous 3_scan
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
foreach {name type} {VDD POWER VSS GROUND} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# the array supply is joined to the periphery supply on every macro
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1. The straps stay
# over the macros, because beside them they would run parallel to the rails and block the rails' vias.
# The first strap is a VDD one low enough to cross the short periphery supply pins in either orientation.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0 0 0 0} -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -offset $metal5_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# supply pins
# Each rail enters on three TopMetal1 straps at the north edge and three at the south edge, spread over the width.
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set pin_depth [expr {round(2 * $topmetal1_width * $dbu)}]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $topmetal1 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {[llength $straps] < $supply_pins_per_edge} {
        error "pdn: only [llength $straps] full-height TopMetal1 straps on $name"
    }
    set straps [lsort -integer -index 0 $straps]
    # one supply port a rail, with a pin on each tap
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach edge {north south} {
        for {set index 0} {$index < $supply_pins_per_edge} {incr index} {
            set target [expr {[$die xMin] + ($index + 0.5) * $die_width / $supply_pins_per_edge}]
            set best [lindex $straps 0]
            foreach strap $straps {
                if {abs([lindex $strap 0] - $target) < abs([lindex $best 0] - $target)} {
                    set best $strap
                }
            }
            set bpin [odb::dbBPin_create $bterm]
            if {$edge eq "north"} {
                odb::dbBox_create $bpin $topmetal1 [lindex $best 0] [expr {[$die yMax] - $pin_depth}] [lindex $best 1] [$die yMax]
            } else {
                odb::dbBox_create $bpin $topmetal1 [lindex $best 0] [$die yMin] [lindex $best 1] [expr {[$die yMin] + $pin_depth}]
            }
            $bpin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_pdn.odb
