# Bit d = 8 * lane + i has slice row d. Along a slice stand, from west to east, the lane data
# register, the accumulator and hold register of rows 7 down to 0, the queue entries and the east
# port register. Capture and write data registers stand under their macro pins in the channels.

source $build_dir/channels.tcl

set flop_width [ord::dbu_to_microns [[find_master $scan_flop] getWidth]]
set slot_width [expr {$flop_width + $site_width}]

set lane_west [expr {$macro_west + [ord::dbu_to_microns [[find_master $macro_master] getWidth]] + $macro_halo}]
set core_east [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]
set output_west [expr {$core_east - $output_column_width}]
set column_width [expr {($output_west - $lane_west - $data_column_width) / $acc_columns}]

proc site_x {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# accumulator column of output row r, counted from the west: row 7 first
proc column_centre {row} {
  global lane_west data_column_width column_width acc_columns
  return [expr {$lane_west + $data_column_width + ($acc_columns - 1 - $row + 0.5) * $column_width}]
}

# the gap rows next to slice group g on the side of the centre band, nearest first
proc copy_rows {group count} {
  global channel_rows channel_row_count slices_per_pair buffer_pairs
  set channel [dict get $channel_rows pair$group]
  set rows {}
  for {set step 1} {$step <= $count} {incr step} {
    if {$group < $buffer_pairs / 2} {
      lappend rows [expr {[slice_row [expr {$group * $slices_per_pair + $slices_per_pair - 1}]] - $step}]
    } else {
      lappend rows [expr {[slice_row [expr {$group * $slices_per_pair}]] + $step}]
    }
  }
  return $rows
}

# centre of a macro pin, in um
proc pin_x {macro pin} {
  global pin_x_cache
  if {![info exists pin_x_cache($macro,$pin)]} {
    set box [[[find_inst $macro] findITerm $pin] getBBox]
    set pin_x_cache($macro,$pin) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return $pin_x_cache($macro,$pin)
}

# A capture register stands under its DOUT pin in the channel row next to the macro, a write
# data register under its DIN pin in the middle of the channel; odd bits take the next row in.
proc channel_site {macro pin channel offset} {
  global flop_width
  set x [expr {[pin_x $macro $pin] - $flop_width / 2}]
  return [list [site_x $x] [expr {$channel + $offset}]]
}

# name -> {x row}, from the register's own indices
proc scripted_site {name} {
  global lane_west site_width slot_width output_west copies_per_row coef_bytes_per_row channel_rows channel_row_count slice_bits queue_entries
  set name [string map {\\[ [ \\] ]} $name]
  if {[regexp {^u_lane_array\.g_lane\[(\d+)\]\.u_lane\.data_q\[(\d+)\]} $name -> lane bit]} {
    return [list [site_x [expr {$lane_west + 2 * $site_width}]] [slice_row [expr {8 * $lane + $bit}]]]
  }
  if {[regexp {^u_lane_array\.g_lane\[(\d+)\]\.u_lane\.g_row\[(\d+)\]\.u_mac\.(acc|hold)_q\[(\d+)\]} $name -> lane row kind bit]} {
    set x [expr {[column_centre $row] - ($kind eq "acc" ? $slot_width : 0)}]
    return [list [site_x $x] [slice_row [expr {8 * $lane + $bit}]]]
  }
  if {[regexp {^u_lane_array\.g_row\[(\d+)\]\.g_group\[(\d+)\]\.copy_q\[(\d+)\]} $name -> row group bit]} {
    set line [expr {$bit / $copies_per_row}]
    set place [expr {$bit % $copies_per_row}]
    set x [expr {[column_centre $row] + ($place - $copies_per_row / 2.0) * $slot_width}]
    return [list [site_x $x] [lindex [copy_rows $group [expr {$line + 1}]] end]]
  }
  if {[regexp {^u_lane_array\.g_row\[(\d+)\]\.coef_byte_q\[(\d+)\]} $name -> row bit]} {
    set line [expr {$bit / $coef_bytes_per_row}]
    set place [expr {$bit % $coef_bytes_per_row}]
    set middle [expr {[dict get $channel_rows coef] + $channel_row_count / 2}]
    set x [expr {[column_centre $row] + ($place - $coef_bytes_per_row / 2) * $slot_width}]
    return [list [site_x $x] [expr {$middle + $line}]]
  }
  if {[regexp {^u_output\.g_entry\[(\d+)\]\.queue_q\[(\d+)\]} $name -> entry bit] && $bit < $slice_bits} {
    return [list [site_x [expr {$output_west + $site_width + $entry * $slot_width}]] [slice_row $bit]]
  }
  if {[regexp {^u_output\.port_data_q\[(\d+)\]} $name -> bit]} {
    return [list [site_x [expr {$output_west + $site_width + $queue_entries * $slot_width}]] [slice_row $bit]]
  }
  if {[regexp {^u_stripe_buffer\.g_pair\[(\d+)\]\.g_byte\[(\d+)\]\.(capture_a|capture_b|wdata)_byte_q\[(\d+)\]} $name -> pair byte kind bit]} {
    set data [expr {8 * $byte + $bit}]
    set channel [dict get $channel_rows pair$pair]
    set odd [expr {$data % 2}]
    switch $kind {
      capture_a {
        return [channel_site "u_stripe_buffer.g_pair\[$pair\].u_sram_a.u_macro" "A_DOUT\[$data\]" $channel [expr {$channel_row_count - 1 - $odd}]]
      }
      capture_b {
        return [channel_site "u_stripe_buffer.g_pair\[$pair\].u_sram_b.u_macro" "A_DOUT\[$data\]" $channel $odd]
      }
      wdata {
        return [channel_site "u_stripe_buffer.g_pair\[$pair\].u_sram_a.u_macro" "A_DIN\[$data\]" $channel [expr {$channel_row_count / 2 - $odd}]]
      }
    }
  }
  if {[regexp {^u_coef_memory\.g_byte\[(\d+)\]\.(coef|service|wdata)_byte_q\[(\d+)\]} $name -> byte kind bit]} {
    set data [expr {8 * $byte + $bit}]
    set channel [dict get $channel_rows coef]
    set odd [expr {$data % 2}]
    set offset [dict get {coef 1 service 3 wdata 8} $kind]
    set pin [expr {$kind eq "wdata" ? "A_DIN\[$data\]" : "A_DOUT\[$data\]"}]
    return [channel_site u_coef_memory.u_sram.u_macro $pin $channel [expr {$channel_row_count - $offset - $odd}]]
  }
  return {}
}

# every drive strength of the scan flop, since repair may resize them
proc scripted_registers {} {
  global scan_flop
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "[string range $scan_flop 0 end-1]*" [[$inst getMaster] getName]]} {
      continue
    }
    set site [scripted_site [$inst getName]]
    if {[llength $site]} {
      lappend found $inst $site
    }
  }
  return $found
}

# distance in rows of each scripted register from its site
proc report_slice_distance {file limit} {
  global core_bottom row_height
  set out [open $file w]
  puts $out "register\tsite_row\trow\trows_off\tx_off_um"
  set worst 0
  set beyond 0
  set count 0
  foreach {inst site} [scripted_registers] {
    lassign $site x row
    set location [$inst getLocation]
    set actual [expr {int(round(([ord::dbu_to_microns [lindex $location 1]] - $core_bottom) / $row_height))}]
    set off [expr {abs($actual - $row)}]
    set x_off [expr {abs([ord::dbu_to_microns [lindex $location 0]] - $x)}]
    puts $out [format "%s\t%d\t%d\t%d\t%.2f" [$inst getName] $row $actual $off $x_off]
    set worst [expr {max($worst, $off)}]
    if {$off > $limit} {
      incr beyond
    }
    incr count
  }
  close $out
  puts "slice placement: $count registers, worst $worst rows from site, $beyond beyond $limit rows"
  return [list $count $worst $beyond]
}
