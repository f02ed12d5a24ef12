# names from the netlist keep their bus brackets escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc load_stage {odb} {
  global slow_libs platform
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
}

# slice row of data bit d: 64 rows per pair, centred on the pair's channel, bit 0 north
proc slice_row {bit} {
  global channel_rows channel_row_count slices_per_pair
  set pair [expr {$bit / $slices_per_pair}]
  set channel [dict get $channel_rows pair$pair]
  set top [expr {$channel + $channel_row_count / 2 + $slices_per_pair / 2}]
  return [expr {$top - $bit % $slices_per_pair}]
}

proc row_bottom {row} {
  global core_bottom row_height
  return [expr {$core_bottom + $row * $row_height}]
}

# slow and fast views in one session, for the stages from the clock tree on; once the tree is
# built, the port budgets count from the mean register arrival
proc load_corners {odb {tree_built 1}} {
  global platform stdcell_libs macro_libs extraction_rules
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/[dict get $stdcell_libs $corner]
    read_liberty -corner $corner $platform/lib/[dict get $macro_libs $corner]
  }
  read_db $odb
  if {$tree_built} {
    keep_clock_branch
  }
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl

  # estimates foretell extraction from here on, so that the tree is balanced on the wire
  # values that the routed layout will have
  use_extraction_rules $extraction_rules
}

# the macro clock branch and the delay ahead of the register tree stay as built
proc keep_clock_branch {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match macro_clock_* $name] || [string match register_clock_delay_* $name]} {
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets ${name}_out]
    }
  }
}

# slack summary of a stage, and its worst paths at each corner
proc report_slack {stage} {
  global build_dir
  set prefix $build_dir/reports/$stage
  report_worst_slack -max -digits 3 > ${prefix}_wns.rpt
  report_tns -digits 3 >> ${prefix}_wns.rpt
  report_worst_slack -min -digits 3 >> ${prefix}_wns.rpt
  report_tns -min -digits 3 >> ${prefix}_wns.rpt
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap fanout} -digits 3 > ${prefix}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -digits 3 > ${prefix}_hold_$corner.rpt
  }
  set stream [open ${prefix}_wns.rpt r]
  puts "$stage: [string map {\n { }} [string trim [read $stream]]]"
  close $stream
}

# The kit's extraction rules are nominal. Each corner reads the extracted wires with its own
# scale on capacitance (maximum RC at the slow corner, minimum at the fast one), written into
# the unit line of a copy of the SPEF file.
proc read_corner_parasitics {spef corners} {
  global corner_capacitance
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef r]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
        puts $out "*C_UNIT [expr {$value * [dict get $corner_capacitance $corner]}] $unit"
        break
      }
      puts $out $line
    }
    chan copy $in $out
    close $in
    close $out
    if {[llength $corners] > 1} {
      read_spef -corner $corner $scaled
    } else {
      read_spef $scaled
    }
  }
}

# procedures of the router in use
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
