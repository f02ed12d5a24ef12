source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_corners $build_dir/8_cts.odb
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# signals on Metal2 to Metal5, Metal1 for pin access, with room kept on the crowded low layers
set_routing_layers -signal $signal_layers -clock $signal_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set reports $build_dir/reports
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_slack groute_before_repair

# repair on the routes, then route the changed nets again
global_route -start_incremental
limit_slow_capacitance
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# antenna diodes where bridges on the upper layers will not do
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/groute_antennas.rpt

estimate_parasitics -global_routing
report_slack groute
report_design_area

write_guides $build_dir/9_groute.guide
write_db $build_dir/9_groute.odb
write_def $build_dir/9_groute.def
