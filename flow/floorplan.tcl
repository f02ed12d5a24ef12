source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# die, core and rows
set core_rows [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_sites [expr {int(($die_width - 2 * $core_left) / $site_width)}]
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cell grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# macro column
set block [ord::get_db_block]
set macro [find_master $macro_master]
set macro_width [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]
set channel_row_count [expr {round($channel_height / $row_height)}]
set macro_span [expr {$macro_height + max($rail_clearance, $nwell_clearance)}]
# rows between a channel and the next one north: the macros between them and their gap
proc gap_rows {macros gap} {
  global macro_span row_height
  return [expr {int(ceil(($macros * $macro_span + $gap) / $row_height))}]
}
set steps [list pair2 [gap_rows 2 $gap_pair3_pair2] coef [gap_rows 1 $gap_pair2_coef] \
  pair1 [gap_rows 2 $gap_coef_pair1] pair0 [gap_rows 2 $gap_pair1_pair0]]

# Channels are counted in whole rows from the south, so that each one holds exactly the rows of
# channel_height between the pin edges that face it and every back-to-back gap is at least its
# setting.
set span_rows [expr {5 * $channel_row_count + [tcl::mathop::+ {*}[dict values $steps]]}]
set column_height [expr {$span_rows * $row_height + 2 * $macro_span}]
set core_height [expr {$core_top - $core_bottom}]
if {$column_height + 2 * $macro_halo > $core_height} {
  error "macro column of $column_height um does not fit in a core of $core_height um"
}
set row [expr {int(ceil((($core_height - $column_height) / 2 + $macro_span) / $row_height))}]
dict set channel_rows pair3 $row
dict for {key step} $steps {
  incr row [expr {$channel_row_count + $step}]
  dict set channel_rows $key $row
}
set column_top [expr {$core_bottom + ($row + $channel_row_count) * $row_height + $macro_span}]
if {$column_top > $core_top - $macro_halo} {
  error "macro column reaches $column_top um, the core ends at $core_top um"
}

# The pin edge of each macro stands rail_clearance from the channel's outer rail, which leaves
# room for pin access beside the via stacks of the TopMetal1 straps. Where the outer row turns its
# n-well towards the macro (VDD at that edge, as in odd MX rows at the bottom or even R0 rows at the
# top), the gap widens to nwell_clearance, since the macro's own n-well reaches past its edge.
proc pin_clearance {row side} {
  global rail_clearance nwell_clearance
  set nwell_edge [expr {$side eq "bottom" ? $row % 2 == 1 : $row % 2 == 0}]
  return [expr {$nwell_edge ? $nwell_clearance : $rail_clearance}]
}

# The back edge must also clear the rail of the nearest row line, or that rail shorts to the
# macro's Metal1.
foreach clearance [list $rail_clearance $nwell_clearance] {
  set back_offset [expr {fmod($clearance + $macro_height, $row_height)}]
  set back_clearance [expr {min($back_offset, $row_height - $back_offset) - $rail_width / 2}]
  if {$back_clearance < 0.2} {
    error "at a clearance of $clearance um the back edge of a macro comes within [format %.2f $back_clearance] um of a rail"
  }
}

# bank A faces its channel from the north (N), bank B from the south (FS)
proc place_column_macro {name channel orient} {
  global core_bottom row_height channel_row_count macro_west macro_height
  set inst [find_inst $name]
  set channel_y [expr {$core_bottom + $channel * $row_height}]
  if {$orient eq "N"} {
    set clearance [pin_clearance [expr {$channel + $channel_row_count - 1}] top]
    set y [expr {$channel_y + $channel_row_count * $row_height + $clearance}]
    $inst setOrient R0
  } else {
    set clearance [pin_clearance $channel bottom]
    set y [expr {$channel_y - $clearance - $macro_height}]
    $inst setOrient MX
  }
  $inst setLocation [ord::microns_to_dbu $macro_west] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return $y
}

for {set pair 0} {$pair < $buffer_pairs} {incr pair} {
  set channel [dict get $channel_rows pair$pair]
  place_column_macro "u_stripe_buffer.g_pair\[$pair\].u_sram_a.u_macro" $channel N
  place_column_macro "u_stripe_buffer.g_pair\[$pair\].u_sram_b.u_macro" $channel FS
}
place_column_macro u_coef_memory.u_sram.u_macro [dict get $channel_rows coef] N

set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the column"
  }
}

# keep-outs: rows clear of the macros, and no cells behind them. Every gap of the column that is
# wider than a pin-side clearance lies behind a macro, and the band beyond the first and last
# macro is kept clear by half a back gap too.
cut_rows -halo_width_x $macro_halo -halo_width_y 0
set column_west [ord::microns_to_dbu [expr {$macro_west - $macro_halo}]]
set column_east [ord::microns_to_dbu [expr {$macro_west + $macro_width + $macro_halo}]]
set spans [lmap inst $macros {
  list [ord::dbu_to_microns [[$inst getBBox] yMin]] [ord::dbu_to_microns [[$inst getBBox] yMax]]
}]
dict for {key channel} $channel_rows {
  lappend spans [list [row_bottom $channel] [row_bottom [expr {$channel + $channel_row_count}]]]
}
set spans [lsort -real -index 0 $spans]
set band_bottom [expr {[lindex $spans 0 0] - $back_gap / 2}]
set band_top [expr {[lindex $spans end 1] + $back_gap / 2}]
set edges [concat $band_bottom {*}$spans $band_top]
foreach {gap_bottom gap_top} $edges {
  if {$gap_top - $gap_bottom > max($rail_clearance, $nwell_clearance) + 0.5} {
    odb::dbBlockage_create $block $column_west [ord::microns_to_dbu $gap_bottom] $column_east [ord::microns_to_dbu $gap_top]
  }
}

# Every wire of the coefficient channel leaves at its east end, and logic placed inside would
# cross that mouth twice, so global placement keeps out all but what repair and the slice
# script put there.
set coef_bottom [expr {$core_bottom + [dict get $channel_rows coef] * $row_height}]
set coef_top [expr {$coef_bottom + $channel_row_count * $row_height}]
set blockage [odb::dbBlockage_create $block $column_west [ord::microns_to_dbu $coef_bottom] $column_east [ord::microns_to_dbu $coef_top]]
$blockage setSoft

# channel rows for the later stages
set channel_file [open $build_dir/channels.tcl w]
puts $channel_file [list set channel_rows $channel_rows]
puts $channel_file [list set channel_row_count $channel_row_count]
close $channel_file

source [file join [file dirname [info script]] pins.tcl]

report_design_area
write_db $build_dir/1_floorplan.odb
