source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/6_stitch.odb
source [file join [file dirname [info script]] slice_sites.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_dbu [ord::microns_to_dbu $row_height]
set site_dbu [ord::microns_to_dbu $site_width]
set core_y [$core yMin]
set core_west [ord::dbu_to_microns [$core xMin]]
set top_row [expr {([$core yMax] - $core_y) / $row_dbu - 1}]

proc row_of {y} {
  global core_y row_dbu
  return [expr {($y - $core_y) / $row_dbu}]
}

# regions: the lane array east of the macro column, the centre band between the slice groups of
# pairs 1 and 2, the north band above the slices of pair 0, and the west column between the
# west edge and the macros, which holds the ingest
set column_east 0
set column_west $core_east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [ord::dbu_to_microns [[$inst getBBox] xMax]] + $macro_halo)}]
    set column_west [expr {min($column_west, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $macro_halo)}]
  }
}
set lanes [expr {$slice_bits / 8}]
set lane_width [expr {($core_east - $column_east) / $acc_columns}]
set middle_bit [expr {$slices_per_pair * $buffer_pairs / 2}]
set centre_bottom [expr {[slice_row $middle_bit] + 1}]
set centre_top [expr {[slice_row [expr {$middle_bit - 1}]] - 1}]
set north_bottom [expr {[slice_row 0] + 1}]

# cluster centres: region, number, x in um, row, and the rows that the cluster may take
set centres {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x [expr {$column_east + ($lane % $acc_columns + 0.5) * $lane_width}]
  set rows [list [slice_row [expr {8 * $lane + 7}]] [slice_row [expr {8 * $lane}]]]
  lappend centres [list lane $lane $x [slice_row [expr {8 * $lane + 4}]] {*}$rows]
}
foreach {region west east bottom top} [list centre $column_east $core_east $centre_bottom $centre_top \
    north $core_west $core_east $north_bottom $top_row west $core_west $column_west 0 $top_row] {
  lassign [set spare_${region}_grid] columns lines
  set pitch [expr {($east - $west) / $columns}]
  set number 0
  for {set line 0} {$line < $lines} {incr line} {
    set row [expr {$bottom + int(($line + 0.5) * ($top - $bottom + 1) / $lines)}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list $region $number [expr {$west + ($column + 0.5) * $pitch}] $row $bottom $top]
      incr number
    }
  }
}

# rows and what already stands on them, hard blockages included
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [row_of [$box yMin]] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [row_of [$box yMin]] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  for {set row [row_of [$box yMin]]} {$row * $row_dbu + $core_y < [$box yMax]} {incr row} {
    dict lappend taken $row [list [$box xMin] [$box xMax]]
  }
}

# free x nearest to x in a row for a cell of the given width, or nothing
proc free_site {row x width} {
  global segments taken site_dbu
  if {![dict exists $segments $row]} {
    return {}
  }
  set used [expr {[dict exists $taken $row] ? [lsort -integer -index 0 [dict get $taken $row]] : {}}]
  set best {}
  foreach segment [dict get $segments $row] {
    lassign $segment start end orient
    set gap_start $start
    foreach interval [concat $used [list [list $end $end]]] {
      lassign $interval used_start used_end
      if {$used_end <= $gap_start || $used_start > $end} {
        continue
      }
      set gap_end [expr {min($used_start, $end)}]
      set site [expr {max($gap_start, min($x, $gap_end - $width))}]
      set site [expr {$start + ($site - $start + $site_dbu / 2) / $site_dbu * $site_dbu}]
      if {$site < $gap_start} {
        incr site $site_dbu
      } elseif {$site + $width > $gap_end} {
        incr site -$site_dbu
      }
      if {$site >= $gap_start && $site + $width <= $gap_end
          && ($best eq "" || abs($site - $x) < abs([lindex $best 0] - $x))} {
        set best [list $site $orient]
      }
      set gap_start [expr {max($gap_start, $used_end)}]
    }
  }
  return $best
}

# Nearest free site to a cluster centre, searched outwards row by row within the rows given. A
# spare is FIRM on that site, so that later legalization works round it and the list of spares
# stays true.
proc place_near {inst x row low high} {
  global taken row_dbu core_y
  set width [[$inst getMaster] getWidth]
  set best {}
  for {set step 0} {$row - $step >= $low || $row + $step <= $high} {incr step} {
    if {$best ne "" && $step * $row_dbu >= [lindex $best 0]} {
      break
    }
    foreach candidate [lsort -unique [list [expr {$row - $step}] [expr {$row + $step}]]] {
      if {$candidate < $low || $candidate > $high} {
        continue
      }
      set site [free_site $candidate $x $width]
      if {$site eq ""} {
        continue
      }
      set cost [expr {abs([lindex $site 0] - $x) + $step * $row_dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $candidate {*}$site]
      }
    }
  }
  if {$best eq ""} {
    error "no free site in rows $low to $high for [$inst getName]"
  }
  lassign $best cost row site orient
  $inst setOrient $orient
  $inst setLocation $site [expr {$core_y + $row * $row_dbu}]
  $inst setPlacementStatus FIRM
  dict lappend taken $row [list $site [expr {$site + $width}]]
}

# A tie cell takes at most spare_tie_fanout inputs, the kit's fanout limit, so a cluster gets
# as many tie-low cells as its inputs need. Its net must not share the cell's name, which a
# Verilog netlist cannot hold.
proc tie_net {stem value} {
  global block ties spare_tie_fanout
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set kind [string range $master 7 end]
  if {[info exists ties($value)] && [llength [$ties($value) getITerms]] <= $spare_tie_fanout} {
    return $ties($value)
  }
  set count [llength [array names ties $value,*]]
  set tie [odb::dbInst_create $block [find_master $master] ${stem}_${kind}_$count]
  set net [odb::dbNet_create $block ${stem}_[expr {$value ? "high" : "low"}]_$count]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  set ties($value,$count) $tie
  set ties($value) $net
  return $net
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set report [open $build_dir/reports/spare_cells.rpt w]
puts $report "type\tregion\tcluster\tname\tx_um\ty_um"
set counts [dict create]
foreach centre $centres {
  lassign $centre region number x row low high
  set stem $spare_prefix${region}_$number
  set x [ord::microns_to_dbu $x]
  array unset ties

  set masters [list $scan_flop]
  foreach entry $spare_mix {
    lappend masters [lindex $entry [expr {$number % [llength $entry]}]]
  }
  set cells {}
  array unset made
  foreach master $masters {
    regsub {^sg13g2_(.*)_\d+$} $master {\1} type
    set index [expr {[info exists made($type)] ? $made($type) : 0}]
    set made($type) [expr {$index + 1}]
    set inst [odb::dbInst_create $block [find_master $master] ${stem}_${type}_$index]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [tie_net $stem [expr {$pin in $spare_tied_high}]]
      }
    }
    if {$master ne $scan_flop} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  foreach key [array names ties *,*] {
    $ties($key) setDoNotTouch 1
    lappend cells $ties($key)
  }

  # The flop goes first, since it needs the widest gap, and the rest of the cluster gathers
  # round it, which may be some way from the centre where the rows are full.
  foreach inst $cells {
    place_near $inst $x $row $low $high
    lassign [$inst getLocation] cell_x cell_y
    if {$inst eq [lindex $cells 0]} {
      set x [expr {$cell_x + [[$inst getMaster] getWidth] / 2}]
      set row [row_of $cell_y]
    }
    regsub {^sg13g2_(.*?)(_\d+)?$} [[$inst getMaster] getName] {\1} type
    puts $report [format "%s\t%s\t%d\t%s\t%.2f\t%.2f" $type $region $number [$inst getName] \
      [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y]]
    dict incr counts $region
  }
}
close $report
puts "spare cells by region: $counts, [llength $centres] clusters"

global_connect
check_placement -verbose

write_db $build_dir/6_1_spare.odb
