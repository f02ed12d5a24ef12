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

# core: rails, Metal5 straps east-west and TopMetal1 straps north-south, which are the block's
# supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# A Metal5 strap runs along the rails, so one that lies over a rail takes every via stack from
# that rail to TopMetal1 and leaves it unconnected. Each strap is therefore centred in a row,
# and the pitch is an even number of rows, so that the straps of both nets sit between rails.
set core_strap_pitch [expr {$core_strap_rows * $row_height}]
set core_strap_offset [expr {2.5 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset

# The TopMetal1 straps of the two nets stand in pairs, and their stacks to the rails take tracks
# on Metal2 to Metal4. The gap between two pairs is centred 10 um inside the column's east edge,
# so that the mouths of the channels, where all their wires leave, are free of stacks.
set column_east [expr {$macro_west + [ord::dbu_to_microns [[find_master $macro_master] getWidth]] + $macro_halo}]
set pair_width [expr {2 * $top_strap_width + $top_strap_spacing}]
set top_strap_offset [expr {fmod($column_east - 10.0 + ($top_strap_pitch - $pair_width) / 2 \
  + $top_strap_width / 2 - $core_left, $top_strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -spacing $top_strap_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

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
