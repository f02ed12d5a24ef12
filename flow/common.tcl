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
  read_flow_sdc 1
  source $platform/setRC.tcl
}

# the constraints, with the flow's own margins on top
proc read_flow_sdc {ideal_lead} {
  global flow_max_slew flow_clock_slew macro_lead_target macro_master
  read_sdc $::env(SDC_FILE)

  # Sign-off reads the slow corner with the wider capacitance of corner_capacitance, which the
  # flow's nominal wires do not show, so the tree and repair aim under the SDC's transition limits.
  set_max_transition $flow_max_slew [current_design]
  set_max_transition -clock_path $flow_clock_slew [all_clocks]

  # Until the tree is built the clocks are ideal, and the macros would lose the lead that their
  # own branch gives them. The planned lead stands in as an ideal latency on their clock pins, so
  # that placement and its repair see the SRAM read and the macro inputs as the tree will leave
  # them. The stages from the clock tree on read the constraints without it.
  if {$ideal_lead} {
    set lead [expr {([lindex $macro_lead_target 0] + [lindex $macro_lead_target 1]) / 2.0}]
    set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == A_CLK"]
    set_clock_latency [expr {-$lead}] $clock_pins
  }
}

# slice row of data bit d: slice_pitch_rows rows for every slice_pitch_bits bits, each pair's band
# centred on its channel, bit 0 north
proc slice_row {bit} {
  global channel_rows channel_row_count slices_per_pair slice_pitch_rows slice_pitch_bits
  set pair [expr {$bit / $slices_per_pair}]
  set channel [dict get $channel_rows pair$pair]
  set span [expr {($slices_per_pair - 1) * $slice_pitch_rows / $slice_pitch_bits}]
  set top [expr {$channel + $channel_row_count / 2 + ($span + 1) / 2}]
  return [expr {$top - $bit % $slices_per_pair * $slice_pitch_rows / $slice_pitch_bits}]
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
    read_liberty -corner $corner [dict get $macro_libs $corner]
  }
  read_db $odb
  if {$tree_built} {
    keep_clock_branch
  }
  set ::clock_tree_built $tree_built
  read_flow_sdc 0
  source $platform/setRC.tcl

  # estimates foretell extraction from here on, so that the tree is balanced on the wire
  # values that the routed layout will have
  use_extraction_rules $extraction_rules
}

# the macro clock branch and the delay ahead of the register tree stay as built
proc keep_clock_branch {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match macro_clock_* $name] || [string match register_clock_delay_* $name] || $name eq "core_clock_input"} {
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

# cut resistances of the technology LEF in place of the platform's RC script's
proc use_lef_cut_resistance {} {
  global tech_lef
  set tech [ord::get_db_tech]
  set stream [open $tech_lef r]
  set layer ""
  set cut 0
  set count 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $stream
  if {$count == 0} {
    error "no cut resistance found in $tech_lef"
  }
  return $count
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

# output limits of the cells at the slow corner, in the library's pF
proc output_capacitance_limits {} {
  global platform stdcell_libs
  set limits [dict create]
  set stream [open $platform/lib/[dict get $stdcell_libs slow] r]
  set cell ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $stream
  if {[dict size $limits] == 0} {
    error "no output capacitance limit found in [dict get $stdcell_libs slow]"
  }
  return $limits
}

# the Liberty limits again on the drivers that limit_slow_capacitance lowered, for reports that
# read a scaled SPEF
proc restore_capacitance_limits {} {
  set limits [output_capacitance_limits]
  set block [ord::get_db_block]
  foreach entry $::lowered_capacitance_pins {
    lassign $entry name terminal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $terminal]
    set key [[$inst getMaster] getName]/$terminal
    if {$iterm ne "NULL" && [dict exists $limits $key]} {
      set_max_capacitance [dict get $limits $key] [sta::db_to_sta_pin $iterm]
    }
  }
  set ::lowered_capacitance_pins {}
}

# Sign-off reads the slow corner's wires with the capacitance of corner_capacitance, while the
# estimates and the flow's extraction are nominal. Every driver whose load would break its
# Liberty limit at that scale gets a limit of its own, lowered by what its wire will grow, so
# that the next repair buffers or sizes exactly those nets. A net whose wire alone breaks the
# limit must be cut anyway, and the limit divided by the scale holds for any cut. wire_scale is the scale that the
# timer's slow wires already carry (1 for estimates, the corner's for a scaled SPEF). Macro
# outputs are left out. Returns the number of drivers limited.
proc limit_slow_capacitance {{wire_scale 1.0}} {
  global corner_capacitance
  set scale [dict get $corner_capacitance slow]
  set limits [output_capacitance_limits]
  set ::lowered_capacitance_pins {}

  # the slow scene, or the only one of a session with the slow views alone
  if {[catch {sta::find_scene slow} scene] || $scene eq "NULL" || $scene eq ""} {
    set scene [lindex [sta::scenes] 0]
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $limits $key]} {
        continue
      }
      set limit [dict get $limits $key]
      set sta_net [sta::db_net_to_sta $net]
      set wire [expr {[sta::Net_wire_capacitance $sta_net $scene max] * 1e12 / $wire_scale}]
      set load [expr {[sta::Net_pin_capacitance $sta_net $scene max] * 1e12}]
      if {$load + $scale * $wire > $limit} {
        set lowered [expr {max($limit - ($scale - 1.0) * $wire, $limit / $scale)}]
        set_max_capacitance $lowered [sta::db_to_sta_pin $iterm]
        lappend ::lowered_capacitance_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        incr count
      }
    }
  }
  puts "capacitance at the slow corner: $count drivers over their limit with wires scaled by $scale"
  return $count
}

# Transitions over the SDC's limits, counted with the slow corner's scaled wires loaded. The
# flow's own tighter limits are set again afterwards.
proc slow_slew_faults {} {
  global sdc_max_slew sdc_clock_slew flow_max_slew flow_clock_slew
  set_max_transition $sdc_max_slew [current_design]
  set_max_transition -clock_path $sdc_clock_slew [all_clocks]
  set count [sta::max_slew_violation_count]
  set_max_transition $flow_max_slew [current_design]
  set_max_transition -clock_path $flow_clock_slew [all_clocks]
  return $count
}

# the same at the SDC's limits with the clock paths left out, which the clock-slew check judges on
# sign-off's parasitics
proc slow_data_slew_faults {} {
  global sdc_max_slew flow_max_slew flow_clock_slew
  set_max_transition $sdc_max_slew [current_design]
  set_max_transition -clock_path 100 [all_clocks]
  set count [sta::max_slew_violation_count]
  set_max_transition $flow_max_slew [current_design]
  set_max_transition -clock_path $flow_clock_slew [all_clocks]
  return $count
}

# procedures of the router in use
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
