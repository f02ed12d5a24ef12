source flow/settings.tcl
source flow/common.tcl
set odb_file $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set layout [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)}]

# open items: the first word of each row is its key
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending r]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pending [lindex [split $line] 0]
    }
  }
  close $stream
}

proc read_file {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

set failures {}
set open_items {}
proc judge {key pendable message} {
  global pending failures open_items
  if {$pendable && $key in $pending} {
    lappend open_items "$key: $message"
  } else {
    lappend failures "$key: $message"
  }
}

read_liberty $platform/lib/[dict get $stdcell_libs $corner]
read_liberty [dict get $macro_libs $corner]
read_db $odb_file
set block [ord::get_db_block]

if {$layout} {
  # every supply pin on its net, and each net a connected grid
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 5} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_supplies} {
    judge routed_supply 0 "$open_supplies supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      judge routed_supply 0 "$net: $message"
    }
  }

  # every signal net with a load has wire, and the wiring is whole
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 5} {
        puts "unrouted net [$net getName]"
      }
    }
  }
  if {$unrouted} {
    judge routed_unrouted 0 "$unrouted nets without wire"
  }
  set faults [wiring_fault_count]
  if {$faults} {
    judge routed_unrouted 0 "$faults faults of the wiring"
  }

  # the router's own rule check and the antenna rules
  detailed_route -check_only -output_drc $::env(CHECK_DIR)/drc.rpt
  set markers [regexp -all -line {^violation type} [read_file $::env(CHECK_DIR)/drc.rpt]]
  if {$markers} {
    judge routed_drc 1 "$markers router rule violations"
  }
  set antennas [check_antennas -report_file $::env(CHECK_DIR)/antennas.rpt]
  if {$antennas} {
    judge routed_antennas 1 "$antennas antenna violations"
  }
}

# slack of the mode at the corner, on extracted wires with the corner's capacitance, port budgets
# from the mean register arrival
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(CHECK_DIR)/$mode.spef
read_corner_parasitics $::env(CHECK_DIR)/$mode.spef $corner
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unconstrained [join [lsearch -all -inline -not -regexp [split $unconstrained \n] {^\[INFO|^\s*$}] \n]
if {$unconstrained ne ""} {
  puts $unconstrained
  judge routed_constraints_$mode 0 "check_setup reports unconstrained endpoints or missing clocks"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "%s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
if {$setup < 0} {
  judge routed_setup_${mode}_$corner 1 [format "worst setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  judge routed_hold_${mode}_$corner 1 [format "worst hold slack %.3f ns" $hold]
}

foreach item $open_items {
  puts "pending: $item"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
