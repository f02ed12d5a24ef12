source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage $::env(REPORT_STAGE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
load_stage $build_dir/$stage.odb
estimate_parasitics -placement

set prefix $build_dir/reports/${stage}_$mode
report_worst_slack -max -digits 3 > $prefix.summary.rpt
report_tns -digits 3 >> $prefix.summary.rpt
report_worst_slack -min -digits 3 >> $prefix.summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 > $prefix.hold.rpt
puts "$stage $mode: [string map {\n { }} [string trim [exec cat $prefix.summary.rpt]]]"
