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

# Each lane data bit feeds 64 AND gates along its slice, eight in each accumulator column. A driver
# beside the register feeds one buffer at the centre of each column's loads, so the wire crosses
# the slice once and no net exceeds fanout 8. Left to repair, the net becomes a chain of slew
# buffers along the slice. The tree is kept out of later repair.
proc make_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch 1
  return $net
}

set block [ord::get_db_block]
set data_registers [lmap inst [$block getInsts] {
  expr {[regexp {^u_lane_array\.g_lane\[\d+\]\.u_lane\.data_q\[\d+\]} [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
}]
foreach register $data_registers {
  regexp {g_lane\[(\d+)\]\.u_lane\.data_q\[(\d+)\]} [string map {\\ ""} [$register getName]] -> lane bit
  set net [[$register findITerm Q] getNet]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
    set column [expr {int(floor(($x - $lane_west - $data_column_width) / $column_width))}]
    set row [expr {$acc_columns - 1 - max(0, min($acc_columns - 1, $column))}]
    dict lappend loads $row $iterm
  }
  lassign [lmap value [$register getLocation] { ord::dbu_to_microns $value }] register_x register_y
  set trunk [make_buffer data_drive_${lane}_$bit $data_drive_cell [expr {$register_x + $slot_width}] $register_y $net]
  dict for {row iterms} $loads {
    set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set branch [make_buffer data_fanout_${lane}_${bit}_$row $data_fanout_cell $x $y $trunk]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
puts "lane data trees: [llength $data_registers] registers"

# The bank select register of each slice group drives the 129 byte multiplexers under the macro
# pins, along the whole channel. Repair left chains of up to eleven buffers on these nets, so
# each gets a tree of its own: a driver beside the register, a middle buffer for every eight
# leaves and a leaf at the centre of every eight loads, all in the order of the loads along the
# channel.
proc centre_of {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc by_x {first second} {
  expr {[lindex [[$first getInst] getLocation] 0] - [lindex [[$second getInst] getLocation] 0]}
}

set select_registers [lmap inst [$block getInsts] {
  expr {[regexp {^u_lane_array\.g_group\[\d+\]\.bank_b_q} [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
}]
foreach register $select_registers {
  regexp {g_group\[(\d+)\]} [string map {\\ ""} [$register getName]] -> group
  set net [[$register findITerm Q] getNet]
  set loads [lsort -command by_x [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  foreach iterm $loads {
    $iterm disconnect
  }
  lassign [lmap value [$register getLocation] { ord::dbu_to_microns $value }] register_x register_y
  set root [make_buffer bank_select_drive_$group $select_drive_cell [expr {$register_x + $slot_width}] $register_y $net]
  set leaves {}
  set leaf_index 0
  for {set first 0} {$first < [llength $loads]} {incr first $select_fanout} {
    lappend leaves [lrange $loads $first [expr {$first + $select_fanout - 1}]]
  }
  for {set first 0} {$first < [llength $leaves]} {incr first $select_fanout} {
    set part [lrange $leaves $first [expr {$first + $select_fanout - 1}]]
    set middle [make_buffer bank_select_middle_${group}_[expr {$first / $select_fanout}] $select_middle_cell \
      {*}[centre_of [concat {*}$part]] $root]
    foreach iterms $part {
      set leaf [make_buffer bank_select_leaf_${group}_$leaf_index $select_leaf_cell {*}[centre_of $iterms] $middle]
      incr leaf_index
      foreach iterm $iterms {
        $iterm connect $leaf
      }
    }
  }
  puts "bank select tree of group $group: [llength $loads] loads, [llength $leaves] leaves"
}
global_connect

detailed_placement
check_placement -verbose

report_slice_distance $build_dir/reports/slice_distance.rpt 2

write_db $build_dir/5_slice.odb
