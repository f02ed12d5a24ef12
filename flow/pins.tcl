proc place_port {name layer x y} {
  global pin_length pin_width
  if {$layer eq "Metal2"} {
    set size [list $pin_width $pin_length]
  } else {
    set size [list $pin_length $pin_width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

set west_x [expr {$pin_length / 2}]
set east_x [expr {$die_width - $pin_length / 2}]
set north_y [expr {$die_height - $pin_length / 2}]

# west data at the height of its pair's channel, bit order north to south
for {set bit 0} {$bit < $slice_bits} {incr bit} {
  set pair [expr {$bit / $slices_per_pair}]
  set channel_top [row_bottom [expr {[dict get $channel_rows pair$pair] + $channel_row_count}]]
  set y [expr {$channel_top - 3 * $track_y_pitch - ($bit % $slices_per_pair) * $edge_pin_pitch}]
  place_port "s_axis_tdata\[$bit\]" $west_pin_layer $west_x $y
}

# west control at the centre of the edge
set west_control [concat [port_names {s_axis_tuser[*]}] s_axis_tvalid s_axis_tlast s_axis_tready]
set y [on_grid [expr {$die_height / 2 + [llength $west_control] / 2 * $edge_pin_pitch * 2}] $track_y_pitch]
foreach name $west_control {
  place_port $name $west_pin_layer $west_x $y
  set y [expr {$y - 2 * $edge_pin_pitch}]
}

# east data beside its slice row
for {set bit 0} {$bit < $slice_bits} {incr bit} {
  set y [expr {[row_bottom [slice_row $bit]] + 4 * $track_y_pitch}]
  place_port "m_axis_tdata\[$bit\]" $east_pin_layer $east_x $y
}

# east control at the centre of the edge
set east_control [concat [port_names {m_axis_tuser[*]}] m_axis_tvalid m_axis_tlast m_axis_tready]
set y [on_grid [expr {$die_height / 2 + [llength $east_control] / 2 * $edge_pin_pitch * 2}] $track_y_pitch]
foreach name $east_control {
  place_port $name $east_pin_layer $east_x $y
  set y [expr {$y - 2 * $edge_pin_pitch}]
}

# north: test and reset pins, core_clk in the middle, then the ring
set north_order [concat scan_en test_mode core_rst_n core_clk ring_clk ring_rst_n \
  {scan_in[8]} {scan_out[8]} ring_in_frame [port_names {ring_in_data[*]}] \
  ring_out_frame [port_names {ring_out_data[*]}]]
set x [on_grid [expr {$die_width / 2 - 3 * $north_pin_pitch}] $track_x_pitch]
set north_west $x
foreach name $north_order {
  place_port $name $north_pin_layer $x $north_y
  set x [expr {$x + $north_pin_pitch}]
}
set north_east [expr {$x - $north_pin_pitch}]

# north: core scan chains spread over the width, one pair per chain stripe; a pair that would
# fall among the pins above moves just east of them, to keep the pitch
set stripe [expr {($die_width - $macro_west) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x [on_grid [expr {$macro_west + ($chain + 0.5) * $stripe}] $track_x_pitch]
  if {$x + 2 * $north_pin_pitch > $north_west && $x - 2 * $north_pin_pitch < $north_east} {
    set x [on_grid [expr {$north_east + 2 * $north_pin_pitch}] $track_x_pitch]
  }
  place_port "scan_in\[$chain\]" $north_pin_layer [expr {$x - $north_pin_pitch}] $north_y
  place_port "scan_out\[$chain\]" $north_pin_layer [expr {$x + $north_pin_pitch}] $north_y
}

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
