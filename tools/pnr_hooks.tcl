# OpenSTA's fanout and fanin searches under the names that the flow scripts use
if {[info commands all_fanout] eq "" && [info commands get_fanout] ne ""} {
  proc all_fanout {args} {
    get_fanout {*}$args
  }
}
if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}

# faults of the routed metal (opens, dead ends, rings) by the router's own wiring check
proc wiring_fault_count {} {
  return [check_wiring]
}

# the nets that the wiring check names, as database objects
proc wiring_fault_nets {} {
  with_output_to_variable report {check_wiring -verbose}
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^[A-Z][a-z ]+ (\S+) (Metal\d|TopMetal\d|Via\d|TopVia\d)} $line -> name]} {
      continue
    }
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}


# extraction rules that estimates follow from here on
proc use_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# timing ECO on the routed database: repair on extracted parasitics, route the touched nets,
# extract again, and undo a round that makes things worse
proc routed_timing_eco {args} {
  repair_routed_timing {*}$args
}

# detailed route that leaves antenna violations in place for the checks that follow
proc route_without_antenna_repair {args} {
  detailed_route {*}$args -skip_antennas
}
