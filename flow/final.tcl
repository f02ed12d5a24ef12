source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_corners $build_dir/10_droute.odb
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set reports $build_dir/reports

# timing on extracted wires, each corner with its own capacitance
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/11_final.spef
read_corner_parasitics $build_dir/11_final.spef {slow fast}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set capacitance_faults [limit_slow_capacitance [dict get $corner_capacitance slow]]
set slew_faults [slow_slew_faults]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d capacitance and %d slew faults at the slow corner" \
  $setup_slack $hold_slack $capacitance_faults $slew_faults]

# Repair extracts with the nominal rules, so it aims past zero by the setup lost to the slow
# corner's wider capacitance, and meets the limits that were lowered above for the same reason.
# Its slew limit is the flow's, under the SDC's by the same scale.
if {$setup_slack < 0 || $hold_slack < 0 || $capacitance_faults > 0 || $slew_faults > 0} {
  routed_timing_eco -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -route_args [list -droute_time_limit $droute_time_limit] -extract_args [list -ext_model_file $extraction_rules]
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/11_final.spef
  read_corner_parasitics $build_dir/11_final.spef {slow fast}
  set slew_faults [slow_slew_faults]
  puts [format "after the routed ECO: setup %.3f ns, hold %.3f ns, %d slew faults at the slow corner" \
    [worst_slack -max] [worst_slack -min] $slew_faults]
}

# Sign-off extracts with the cut resistances of the technology LEF, ten times the platform's, which
# leaves long nets over the SDC's slew limit that the view above does not see. They are counted
# in that view, and where one of them is on a data pin, a routed repair of slew alone follows.
puts "extraction: [use_lef_cut_resistance] cut layers at the technology LEF's resistance"
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/11_final_lef_cuts.spef
read_corner_parasitics $build_dir/11_final_lef_cuts.spef {slow fast}
set data_slew_faults [slow_data_slew_faults]
puts [format "LEF cuts: setup %.3f ns, hold %.3f ns, %d slew faults on data pins at the slow corner" \
  [worst_slack -max] [worst_slack -min] $data_slew_faults]
if {$data_slew_faults > 0} {
  routed_timing_eco -skip_hold -setup_margin $routed_setup_margin -route_args [list -droute_time_limit $droute_time_limit] \
    -extract_args [list -ext_model_file $extraction_rules]
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/11_final_lef_cuts.spef
  read_corner_parasitics $build_dir/11_final_lef_cuts.spef {slow fast}
  set data_slew_faults [slow_data_slew_faults]
  puts [format "after the slew repair: setup %.3f ns, hold %.3f ns, %d slew faults on data pins at the slow corner" \
    [worst_slack -max] [worst_slack -min] $data_slew_faults]

  # the hand-off parasitics come from the first view, so they are extracted again for the repaired netlist
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/11_final.spef
}
restore_capacitance_limits

# checks of the routed layout, then the hand-off files
check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt
wiring_fault_count
detailed_route -check_only -output_drc $reports/final_drc.rpt
write_db $build_dir/11_final.odb
write_def $build_dir/11_final.def
write_verilog -remove_cells $fill_cells $build_dir/11_final.v

report_slack final
set_max_transition $sdc_max_slew [current_design]
set_max_transition -clock_path $sdc_clock_slew [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_setup -verbose > $reports/final_check_setup.rpt
report_design_area
