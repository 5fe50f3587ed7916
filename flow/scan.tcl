set previous 2_floorplan
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops
# Each flip-flop is rebuilt on its scan twin under the same name and place, pin by pin. The scan data input stays
# open until the chains are stitched after placement, and the scan enable joins scan_en now, so that placement sees
# its load.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} {
        $twin setOrient $orientation
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"

write_db $results/3_scan.odb
write_def $results/3_scan.def
