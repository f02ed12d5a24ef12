source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/6_1_spare.odb
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] slice_sites.tcl]

# a buffer at every port, electrical repair (scan enable, resets, long nets), then setup with
# ideal clocks
buffer_ports
estimate_parasitics -placement
limit_slow_capacitance
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
set reports $build_dir/reports
report_worst_slack -max -digits 3 > $reports/placed_wns.rpt
report_tns -digits 3 >> $reports/placed_wns.rpt
report_worst_slack -min -digits 3 >> $reports/placed_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
check_setup -verbose > $reports/placed_check_setup.rpt
report_design_area > $reports/placed_area.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
lassign [report_slice_distance $reports/slice_distance_placed.rpt 2] count worst beyond
if {$beyond} {
  error "$beyond registers stand more than two rows from their scripted sites"
}

write_db $build_dir/7_placed.odb
write_def $build_dir/7_placed.def
write_verilog $build_dir/7_placed.v
