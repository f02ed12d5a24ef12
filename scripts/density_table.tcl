source flow/settings.tcl
source flow/common.tcl
set odb_file $::env(CHECK_ODB)
set table $::env(CHECK_TABLE)
set stage [file rootname [file tail $odb_file]]

if {![file exists $odb_file]} {
  puts "FAIL: $odb_file does not exist"
  exit 1
}
read_db $odb_file
source flow/slice_sites.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# columns, west to east: output row 7 has the westmost accumulator column
set column_names {west macro data}
set column_edges [list $core_west [expr {$macro_west - $macro_halo}] $lane_west [expr {$lane_west + $data_column_width}]]
for {set row [expr {$acc_columns - 1}]} {$row >= 0} {incr row -1} {
  lappend column_names acc$row
  lappend column_edges [expr {[lindex $column_edges end] + $column_width}]
}
lappend column_names output
lappend column_edges $core_east

# bands, south to north: a slice band runs from the foot of its south row to the top of its north row
set band_names {south pair3 pair2_3 pair2 centre pair1 pair0_1 pair0 north}
set band_edges [list $core_bottom]
for {set pair [expr {$buffer_pairs - 1}]} {$pair >= 0} {incr pair -1} {
  lappend band_edges [row_bottom [slice_row [expr {$pair * $slices_per_pair + $slices_per_pair - 1}]]]
  lappend band_edges [row_bottom [expr {[slice_row [expr {$pair * $slices_per_pair}]] + 1}]]
}
lappend band_edges $core_top

proc box_um {box margin} {
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
    expr {[ord::dbu_to_microns $edge] + $sign * $margin}
  }
}

# macros with their halo, and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [box_um [$inst getBBox] $macro_halo]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [box_um [$blockage getBBox] 0]
  }
}

# Halos and blockages overlap in the column gaps, so the covered area is their union, taken
# slab by slab between the x edges of the boxes.
proc covered_area {boxes west south east north} {
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $west)}]
    set y0 [expr {max($y0, $south)}]
    set x1 [expr {min($x1, $east)}]
    set y1 [expr {min($y1, $north)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set xs [lsort -real -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      set area [expr {$area + max(0.0, $high - max($low, $reach)) * ($right - $left)}]
      set reach [expr {max($reach, $high)}]
    }
  }
  return $area
}

# index i with edge i <= value < edge i+1, or -1
proc edge_index {edges value} {
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    if {$value >= [lindex $edges $i] && $value < [lindex $edges $i+1]} {
      return $i
    }
  }
  return -1
}

# cell area by region, fill and macros left out
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $counted_types || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [edge_index $column_edges [expr {double($x) / $dbu}]]
  set band [edge_index $band_edges [expr {double($y) / $dbu}]]
  if {$column < 0 || $band < 0} {
    incr outside
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[info exists area($band,$column)]} {
    set area($band,$column) [expr {$area($band,$column) + $cell_area}]
  } else {
    set area($band,$column) $cell_area
  }
  incr cells($band)
}

if {[array size cells] == 0} {
  puts "FAIL: no standard cell counted in $odb_file"
  exit 1
}

# table, north band first
set out [open $table w]
puts $out [join [concat band $column_names cells] \t]
puts "$stage standard-cell density in percent of free area"
puts [format "%-8s%s%8s" band [join [lmap name $column_names {format %7s $name}] ""] cells]
set total 0
set fullest {}
set notes {}
for {set band [expr {[llength $band_names] - 1}]} {$band >= 0} {incr band -1} {
  set south [lindex $band_edges $band]
  set north [lindex $band_edges $band+1]
  set densities {}
  for {set column 0} {$column < [llength $column_names]} {incr column} {
    set west [lindex $column_edges $column]
    set east [lindex $column_edges $column+1]
    set free [expr {($east - $west) * ($north - $south) - [covered_area $obstacles $west $south $east $north]}]
    set used [expr {[info exists area($band,$column)] ? $area($band,$column) : 0.0}]
    if {$free < 1.0} {
      lappend densities -
      if {$used > 0} {
        lappend notes "note: [format %.1f $used] um2 of cells in [lindex $band_names $band] [lindex $column_names $column], which has no free area"
      }
      continue
    }
    set density [expr {100.0 * $used / $free}]
    lappend densities [format %.1f $density]
    if {$fullest eq "" || $density > [lindex $fullest 0]} {
      set fullest [list $density [lindex $band_names $band] [lindex $column_names $column]]
    }
  }
  set count [expr {[info exists cells($band)] ? $cells($band) : 0}]
  incr total $count
  puts $out [join [concat [lindex $band_names $band] $densities $count] \t]
  puts [format "%-8s%s%8d" [lindex $band_names $band] [join [lmap value $densities {format %7s $value}] ""] $count]
}
close $out

if {$outside} {
  lappend notes "note: $outside cells stand outside the core"
}
foreach note $notes {
  puts $note
}
lassign $fullest density band column
puts [format "density_table: %s fullest region %s %s at %.1f%%, %d cells counted, table in %s" \
  $stage $band $column $density $total $table]
