set design ec_engine
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries: the platform views, which sign-off reads too
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lef $platform/lef/$macro_master.lef
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${macro_master}_slow_1p08V_125C.lib]
set dont_use_cells {sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# floorplan
set die_width 2270.0
set die_height 1510.0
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
set rail_clearance 0.5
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
set top_strap_width 4.0
set top_strap_pitch 100.0
set top_strap_offset 25.0

# placement
set target_density 0.70
set signal_layers Metal2-Metal5
set utilization_target 0.62

# slice placement
set slice_bits 256
set slices_per_pair 64
set acc_columns 8
set data_column_width 40.0
set output_column_width 110.0
set copies_per_row 6

# scan
set core_chains 8
set ring_chain 8
set scan_max_fanout 8
set sync_first_stage {\.stage1_q(\$|$)}
