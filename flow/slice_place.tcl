source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/4_place.odb
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] slice_sites.tcl]

# every scripted register to its site, fixed
set counts [dict create]
foreach {inst site} [scripted_registers] {
  lassign $site x row
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [row_bottom $row]]
  $inst setPlacementStatus FIRM
  regexp {\.([a-z_]+)_q\[} [string map {\\[ [ \\] ]} [$inst getName]] -> kind
  dict incr counts $kind
}
puts "scripted registers: $counts"

set lanes [expr {$slice_bits / 8}]
foreach {kind expected} [list data $slice_bits acc [expr {$slice_bits * $acc_columns}] \
    hold [expr {$slice_bits * $acc_columns}] copy [expr {$acc_columns * $lanes / 8 * 64}] \
    queue [expr {$queue_entries * $slice_bits}] port_data $slice_bits capture_a_byte $slice_bits capture_b_byte $slice_bits \
    wdata_byte [expr {$slice_bits + 64}]] {
  if {[dict get $counts $kind] != $expected} {
    error "found [dict get $counts $kind] $kind registers, expected $expected"
  }
}

# The rest is placed afresh around them. An incremental run keeps the order of the first spread,
# which can leave the multiply logic of an accumulator row several columns from its registers.
global_placement -density $target_density -routability_driven
detailed_placement
check_placement -verbose

report_slice_distance $build_dir/reports/slice_distance.rpt 2

write_db $build_dir/5_slice.odb
