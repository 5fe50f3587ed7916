source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $results/synth.v
link_design gusty_ceq
read_sdc $sdc_file

set block [ord::get_db_block]

# test points
source flow/test_points.tcl
observe_unshare $block
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# area of the scan netlist
# Flip-flops count at the size of their scan twins, because the swap comes after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# frozen outline
set row_height [expr {double([[$db findMaster sg13g2_inv_1] getHeight]) / $dbu}]
set site_width [expr {double([[$db findMaster sg13g2_inv_1] getWidth]) / $dbu}]
lassign $core_area margin_x margin_y core_right core_top
set core_width [expr {$core_right - $margin_x}]
set core_height [expr {$core_top - $margin_y}]
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
set outline_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $outline_utilization}]]
if {$outline_utilization > $utilization_limit} {
    error [format "floorplan: the netlist needs %.2f%% of the frozen core, over the limit of %.1f%%" \
        [expr {100 * $outline_utilization}] [expr {100 * $utilization_limit}]]
}

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/make_tracks.tcl

# macros by role and lane
set rows {}
set tracked {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} {
        continue
    }
    set name [$inst getName]
    if {![regexp $lane_pattern $name -> lane]} {
        error "floorplan: no lane index in macro $name"
    }
    if {$master eq $single_port_master} {
        dict set tracked $lane $inst
        continue
    }
    if {[regexp $applied_pattern $name]} {
        set column 0
    } elseif {[regexp $accumulator_real_pattern $name]} {
        set column 1
    } elseif {[regexp $accumulator_imag_pattern $name]} {
        set column 2
    } else {
        error "floorplan: no table role in macro $name"
    }
    if {[dict exists $rows $lane $column]} {
        error "floorplan: two macros for lane $lane column $column"
    }
    dict set rows $lane $column $inst
}

# Places a macro with its lower left corner at x y, whatever its orientation, on the site and row grid.
proc place_macro_at {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

proc snap {value origin step {round ceil}} {
    expr {$origin + [tcl::mathfunc::$round [expr {($value - $origin) / $step - 1e-6}]] * $step}
}

# lane rows
# Lanes 0 and 2 face their pins south and lanes 1 and 3 north, so each pair shares one channel per side.
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set two_port [$db findMaster $two_port_master]
set two_port_width [expr {double([$two_port getWidth]) / $dbu}]
set two_port_height [expr {double([$two_port getHeight]) / $dbu}]
set row_left [snap [expr {$core_left + $west_strip}] $core_left $site_width]
set row_right [expr {$row_left + 2 * [snap [expr {$two_port_width + $macro_gap}] 0 $site_width] + $two_port_width}]
if {$core_right - $row_right < $east_strip_min} {
    error [format "floorplan: east strip %.1f um, under %.1f um" [expr {$core_right - $row_right}] $east_strip_min]
}
set lane_bottom [dict create]
dict set lane_bottom 0 [snap [expr {$core_bottom + $south_channel}] $core_bottom $row_height]
dict set lane_bottom 1 [snap [expr {[dict get $lane_bottom 0] + $two_port_height}] $core_bottom $row_height]
dict set lane_bottom 3 [snap [expr {$core_top - $north_channel - $two_port_height}] $core_bottom $row_height]
dict set lane_bottom 2 [snap [expr {[dict get $lane_bottom 3] - $two_port_height}] $core_bottom $row_height floor]
foreach lane [lsort -integer [dict keys $rows]] {
    set orientation [expr {$lane % 2 ? "MX" : "R0"}]
    set x $row_left
    foreach column {0 1 2} {
        place_macro_at [dict get $rows $lane $column] $x [dict get $lane_bottom $lane] $orientation
        set x [snap [expr {$x + $two_port_width + $macro_gap}] $core_left $site_width]
    }
}

# tracked tables
# They stand as a block at the east end of the central channel, beside the engine, pins toward a middle gap that
# carries their buses east. The east strip beside the lane rows stays free for the engine's vertical buses.
set single_port [$db findMaster $single_port_master]
set single_port_width [expr {double([$single_port getWidth]) / $dbu}]
set single_port_height [expr {double([$single_port getHeight]) / $dbu}]
set channel_bottom [expr {[dict get $lane_bottom 1] + $two_port_height}]
set channel_top [dict get $lane_bottom 2]
set block_height [expr {2 * $single_port_height + $tracked_gap}]
set lower_bottom [snap [expr {($channel_bottom + $channel_top - $block_height) / 2}] $core_bottom $row_height]
set upper_bottom [snap [expr {$lower_bottom + $single_port_height + $tracked_gap}] $core_bottom $row_height]
set east_column [snap [expr {$row_right - $single_port_width}] $core_left $site_width floor]
set west_column [snap [expr {$east_column - $single_port_width - $macro_gap}] $core_left $site_width floor]
foreach lane [lsort -integer [dict keys $tracked]] {
    set x [expr {$lane % 2 ? $east_column : $west_column}]
    if {$lane < 2} {
        place_macro_at [dict get $tracked $lane] $x $lower_bottom MX
    } else {
        place_macro_at [dict get $tracked $lane] $x $upper_bottom R0
    }
}

# macro halos
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Every signal pin stands where releases 1.0 and 1.1 put it, so that the abstract's pins keep their places for the
# chip. The table was written from their routed layout, on the edges that pin_edges gives.
set placed {}
set table [open $pin_positions]
foreach line [split [read $table] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
}
close $table
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        error "floorplan: port [$bterm getName] has no place in $pin_positions"
    }
}

write_db $results/2_floorplan.odb
