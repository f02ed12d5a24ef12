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

# The bank select register of each slice group drives 64 AND-OR cells under the macro pins, along
# the whole channel, and its complement, through one inverter, drives 64 more. Repair left chains
# of up to eleven buffers on both nets, so each gets a tree of its own: a driver, a middle buffer
# for every eight leaves and a leaf at the centre of every eight loads, in the order of the loads
# along the channel. The inverter moves beside the register, so both trees start there.
proc centre_of {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc by_x {first second} {
  expr {[lindex [[$first getInst] getLocation] 0] - [lindex [[$second getInst] getLocation] 0]}
}

proc select_tree {name net loads x y} {
  global select_drive_cell select_middle_cell select_leaf_cell select_fanout
  set loads [lsort -command by_x $loads]
  foreach iterm $loads {
    $iterm disconnect
  }
  set root [make_buffer ${name}_drive $select_drive_cell $x $y $net]
  set leaves {}
  for {set first 0} {$first < [llength $loads]} {incr first $select_fanout} {
    lappend leaves [lrange $loads $first [expr {$first + $select_fanout - 1}]]
  }
  set leaf_index 0
  for {set first 0} {$first < [llength $leaves]} {incr first $select_fanout} {
    set part [lrange $leaves $first [expr {$first + $select_fanout - 1}]]
    set middle [make_buffer ${name}_middle_[expr {$first / $select_fanout}] $select_middle_cell \
      {*}[centre_of [concat {*}$part]] $root]
    foreach iterms $part {
      set leaf [make_buffer ${name}_leaf_$leaf_index $select_leaf_cell {*}[centre_of $iterms] $middle]
      incr leaf_index
      foreach iterm $iterms {
        $iterm connect $leaf
      }
    }
  }
  return [llength $leaves]
}

set select_registers [lmap inst [$block getInsts] {
  expr {[regexp {^u_lane_array\.g_group\[\d+\]\.bank_b_q} [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
}]
foreach register $select_registers {
  regexp {g_group\[(\d+)\]} [string map {\\ ""} [$register getName]] -> group
  set net [[$register findITerm Q] getNet]
  lassign [lmap value [$register getLocation] { ord::dbu_to_microns $value }] register_x register_y
  set loads {}
  set inverters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_inv_1"} {
      lappend inverters [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set leaves [select_tree bank_select_$group $net $loads [expr {$register_x + $slot_width}] $register_y]
  set complement_leaves 0
  foreach inverter $inverters {
    $inverter setLocation [ord::microns_to_dbu [expr {$register_x + 2 * $slot_width}]] [ord::microns_to_dbu $register_y]
    set output [lindex [lmap iterm [$inverter getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set complement [$output getNet]
    set complement_loads [lmap iterm [$complement getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    incr complement_leaves [select_tree bank_select_inverse_$group $complement $complement_loads \
      [expr {$register_x + 3 * $slot_width}] $register_y]
  }
  puts "bank select trees of group $group: [llength $loads] loads in $leaves leaves,\
    [llength $inverters] inverter with $complement_leaves leaves"
}
# Other nets with many loads far apart (the ingest's head select and its complement over the four
# channels, the sequencer's first and valid flags to every slice group, the decode builder's
# operand bytes) get the same kind of tree, with the loads grouped by halving the longer side of
# their box, so that no net is left to a chain of repair buffers.
proc halves {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $size] [halves [lrange $sorted $middle end] $size]
}

proc tree_cell {name master x y} {
  global block
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $net
  return $inst
}

proc wide_net_tree {name net driver} {
  global select_drive_cell select_middle_cell select_leaf_cell select_fanout
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
      $iterm disconnect
    }
  }
  set cells {}
  set level 0
  while {[llength $items] > $select_fanout} {
    set master [expr {$level ? $select_middle_cell : $select_leaf_cell}]
    set next {}
    set index 0
    foreach group [halves $items $select_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set buffer [tree_cell ${name}_${level}_$index $master $x $y]
      lappend cells $buffer
      foreach item $group {
        set load [lindex $item 2]
        if {$level} {
          set load [$load findITerm A]
        }
        $load connect [[$buffer findITerm X] getNet]
      }
      lappend next [list $x $y $buffer]
      incr index
    }
    set items $next
    incr level
  }
  lassign [lmap value [[$driver getInst] getLocation] { ord::dbu_to_microns $value }] x y
  set root [tree_cell ${name}_drive $select_drive_cell $x $y]
  [$root findITerm A] connect $net
  foreach item $items {
    set load [lindex $item 2]
    if {$level} {
      set load [$load findITerm A]
    }
    $load connect [[$root findITerm X] getNet]
  }
  foreach cell [concat $cells [list $root]] {
    $cell setDoNotTouch 1
  }
  return $level
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set count 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr count
    }
  }
  if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [string match *tie* [[[$driver getInst] getMaster] getName]]
      || $count < $wide_net_loads} {
    continue
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span >= $wide_net_span} {
    lappend wide_nets [list $net $driver $count $span]
  }
}
set tree_index 0
foreach entry $wide_nets {
  lassign $entry net driver count span
  set levels [wide_net_tree wide_net_$tree_index $net $driver]
  puts [format "wide net %s: %d loads over %.0f um, tree wide_net_%d of %d levels" [$net getName] $count $span $tree_index $levels]
  incr tree_index
}
puts "wide net trees: $tree_index"
global_connect

detailed_placement
check_placement -verbose

report_slice_distance $build_dir/reports/slice_distance.rpt 2

write_db $build_dir/5_slice.odb
