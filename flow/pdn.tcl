source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/2_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails and TopMetal1 straps north-south, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Rails join the TopMetal1 straps by stacked vias. Metal5 straps run over the macros only
# (below), because straps over the core block those stacks.
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supply pins run north-south on Metal4 (VDD! in the south part, VDDARRAY! in the north),
# so the Metal5 straps over each macro are dense enough to cross both parts in either orientation.
define_pdn_grid -macro -name sram -cells $macro_master -halo [list $macro_halo 0] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
