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
