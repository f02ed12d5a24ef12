set design ec_engine
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries: the platform views, which sign-off reads too
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lef $platform/lef/$macro_master.lef
# The SRAM views are run-time copies (make macro_libs) whose output capacitance limit is written in
# the library's unit, so that repair sees the 64 fF that sign-off checks.
set macro_lib_dir $::env(MACRO_LIB_DIR)
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $macro_lib_dir/${macro_master}_slow_1p08V_125C.lib]
set stdcell_libs {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}
set macro_libs [list slow $macro_lib_dir/${macro_master}_slow_1p08V_125C.lib fast $macro_lib_dir/${macro_master}_fast_1p32V_m55C.lib]
set extraction_rules $platform/rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}
set dont_use_cells {sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# floorplan: outline, column gaps, slice pitch and clock limits of the chosen outline
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "r15"}]
source [file join [file dirname [info script]] outline_$outline.tcl]
set core_left 4.8
set core_bottom 7.56
set site_name CoreSite
set row_height 3.78
set site_width 0.48
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# macro column, north to south; channel and gaps in um
set macro_west 40.0
set channel_height 56.7
set back_gap 10.0
set macro_halo 4.8
set rail_clearance 1.5
set nwell_clearance 2.7
set buffer_pairs 4
set scan_flop sg13g2_sdfrbpq_1

# pins
set west_pin_layer Metal3
set east_pin_layer Metal3
set north_pin_layer Metal2
set pin_length 1.0
set pin_width 0.2
set edge_pin_pitch 0.84
set north_pin_pitch 6.0

# power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set core_strap_width 2.0
set core_strap_rows 20
set top_strap_width 4.0
set top_strap_pitch 100.0
set top_strap_spacing 10.0

# transition limits of the flow's tree and repair, under the SDC's 0.75 ns (data) and 0.14 ns
# (clock paths) by the slow corner's scale
set flow_max_slew 0.67
set flow_clock_slew 0.13
set sdc_max_slew 0.75
set sdc_clock_slew 0.14

# placement
set target_density 0.68
set signal_layers Metal2-Metal5
set utilization_target 0.62

# slice placement
set slice_bits 256
set slices_per_pair 64
set acc_columns 8
set data_column_width 40.0
# five queue entries and the port register fill 104 um of each slice row, which leaves room for their multiplexers
set output_column_width 150.0
set queue_entries 5
set data_drive_cell sg13g2_buf_4
set data_fanout_cell sg13g2_buf_1
set select_drive_cell sg13g2_buf_4
set select_middle_cell sg13g2_buf_2
set select_leaf_cell sg13g2_buf_1
set select_fanout 8
set wide_net_loads 24
set wide_net_span 400.0

# scan
set core_chains 8
set ring_chain 8
set scan_max_fanout 8
set known_outputs {s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser[*] ring_out_frame ring_out_data[*]}
set sync_first_stage {\.stage1_q(\$|$)}

# spare cells, one cluster in each lane and grids of columns by lines in the centre and north
# bands and in the west column (a pair in braces alternates from cluster to cluster)
set spare_prefix spare_
set spare_mix {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_and2_1 sg13g2_or2_1 {sg13g2_xor2_1 sg13g2_xnor2_1} sg13g2_mux2_1 {sg13g2_a21oi_1 sg13g2_o21ai_1}
  sg13g2_buf_2
}
set spare_centre_grid {5 2}
set spare_north_grid {4 1}
set spare_west_grid {1 4}
set spare_clock core_clk
set spare_tied_high {RESET_B}
set spare_tie_fanout 8

# clock tree and its repair
set clock_max_fanout 8
set clock_tree_skew 0.050
set macro_lead_target {0.95 1.10}
set clock_input_cell sg13g2_buf_16
set macro_trunk_cell sg13g2_inv_16
set macro_branch_cell sg13g2_buf_16
set macro_leaf_cell sg13g2_buf_8
set macro_delay_cell sg13g2_buf_8
set register_delay_cell sg13g2_buf_8
set channel_clock_cell sg13g2_buf_8
set lead_delay_limit 12
set macro_spine_offset 15.0
set clock_gate_cell sg13g2_slgcp_1
set hold_margin 0.1

# clock tree limits as planned, at the slow corner
set clock_max_skew 0.150
set macro_lead {0.85 1.15}
set macro_clock_slew 0.2
set port_register_spread 0.300

# routing
set route_adjustments {Metal2 0.35 Metal3 0.15 Metal4 0.05 Metal5 0.05}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_time_limit 5400
set routed_setup_margin 0.4
set routed_hold_margin 0.05
