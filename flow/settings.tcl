# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set single_port_master RM_IHPSG13_1P_512x32_c2_bm_bist
set two_port_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $single_port_master $two_port_master]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set site CoreSite
set results $::env(FLOW_RESULTS)
set sdc_file $::env(FLOW_SDC)

# constraints by mode
# The layout is closed at the 133 MHz grade (clk at 7.5 ns), which also closes the 120 MHz grade on the same
# layout. Scan shift is the same at both grades.
set grade_constraints {
    func    constraints/func_133.sdc
    bist    constraints/bist_133.sdc
    shift   constraints/shift.sdc
    capture constraints/capture_133.sdc
}

# floorplan
# The outline was frozen with the RTL, from the scan netlist at 56% utilization and 1.4 wide to 1 high. A netlist
# that would need more than the utilization limit in this core stops the floorplan.
set die_area {0 0 2681.28 1912.68}
set core_area {20.16 22.68 2661.12 1890.00}
set utilization 0.56
set utilization_limit 0.565
set outline_aspect 1.4
set west_strip 120.0
set east_strip_min 450.0
set south_channel 150.0
set north_channel 150.0
set tracked_gap 80.0
set macro_halo 10.0
# Macros side by side keep their wells and buried n-layers apart (NBL.c asks 3.2 um of p-well between them).
set macro_gap 5.0

# macro roles, matched against instance names
set applied_pattern {applied}
set accumulator_real_pattern {acc[a-z]*_?(re|real)([^a-z]|$)}
set accumulator_imag_pattern {acc[a-z]*_?(im|imag)([^a-z]|$)}
set lane_pattern {lane[^0-9]*([0-9]+)}

# pins by edge
set pin_edges {
    left   {s_axis_sample_* s_axis_noise_* clk rst_n}
    right  {m_axis_eq_*}
    top    {ring_*}
    bottom {scan_* test_mode bist_*}
}
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set pin_positions flow/pin_positions.txt

# scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set scan_chain_count 8
set ring_chain 7
set synchronizer_pattern {*.stage1*}

# power grid
set rail_width 0.44
set metal5_width 5.0
set metal5_pitch 50.0
set metal5_offset 10.0
set topmetal1_width 10.0
set topmetal1_pitch 75.0
set supply_pins_per_edge 3

# placement
set place_density 0.45
set timing_driven 1
set signal_layers Metal2-Metal5
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.2 Metal5 0.15}
set tie_separation 5.0
set setup_margin 0.0

# last repairs
# The ECO stage times on sign-off's corner parasitics. Aiming at +0.6 ns left two of release 2.0's four layouts at
# +0.607 ns, under the +0.608 ns goal, and a trial aiming at +0.75 ns read +0.720 ns at sign-off and kept +0.319 ns
# with the fill at ground.
set eco_setup_margin 0.75
