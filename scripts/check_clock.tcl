source flow/settings.tcl
source flow/common.tcl
set odb_file $::env(CHECK_ODB)
set out_dir $::env(CHECK_DIR)
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "placement"}]
file mkdir $out_dir

# a deliberately wrong limit, given as name value pairs, shows that the check can fail
if {[info exists ::env(CHECK_LIMITS)]} {
  foreach {name value} $::env(CHECK_LIMITS) {
    set $name $value
  }
}

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/[dict get $stdcell_libs $corner]
  read_liberty -corner $corner [dict get $macro_libs $corner]
}
read_db $odb_file
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$parasitics eq "extract"} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out_dir/clock.spef
  read_corner_parasitics $out_dir/clock.spef {slow fast}
} else {
  use_extraction_rules $extraction_rules
  estimate_parasitics -placement
}

# arrival of the rising edge at a pin, midway between early and late, and its late value
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  return [list [expr {($early + $late) / 2}] $late]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers on paths from and to the functional ports
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set port_pins {}
set inputs [get_ports {s_axis_* m_axis_tready ring_in_*}]
set outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast s_axis_tready ring_out_*}]
foreach cell [concat [all_fanout -from $inputs -endpoints_only -only_cells] [all_fanin -to $outputs -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $register_cells $name]} {
    dict set port_pins $name/CLK 1
  }
}

set failures {}
set report [open $out_dir/clock.rpt w]
set header "corner\tclock\tregisters\tinsertion_ns\tskew_ns\tmean_ns\tmacro_lead_min_ns\tmacro_lead_max_ns\tmacro_slew_ns\tport_registers\tport_spread_ns"
puts $report $header
puts $header
set slow_mean [dict create]
foreach corner {slow fast} {
  foreach clock {core_clk ring_clk} {
    set registers {}
    set macros {}
    set insertion 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set outputs_clock [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]
      if {1 in $outputs_clock} {
        continue
      }
      set times [arrival $pin $corner $clock]
      if {$times eq ""} {
        lappend failures "$corner $clock: no arrival at [get_full_name $pin]"
        continue
      }
      lassign $times middle late
      set insertion [expr {max($insertion, $late)}]
      if {[get_property $cell ref_name] eq $macro_master} {
        lappend macros [get_full_name $pin] $middle
      } else {
        lappend registers [get_full_name $pin] $middle
      }
    }
    if {![llength $registers]} {
      lappend failures "$corner $clock: no register found"
      continue
    }
    set times [dict values $registers]
    set dump [open $out_dir/arrival_${corner}_$clock.tsv w]
    foreach {name middle} $registers {
      puts $dump "$name\t[format %.4f $middle]"
    }
    close $dump
    set average [mean $times]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$corner eq "slow"} {
      dict set slow_mean $clock $average
    }

    # the lead window holds at the slow corner, and at the fast one in proportion to the tree
    set lead_min ""
    set lead_max ""
    set macro_slew ""
    if {[llength $macros]} {
      set scale [expr {$corner eq "slow" ? 1.0 : $average / [dict get $slow_mean $clock]}]
      set low [expr {[lindex $macro_lead 0] * $scale}]
      set high [expr {[lindex $macro_lead 1] * $scale}]
      set macro_slew 0.0
      foreach {name middle} $macros {
        set lead [expr {$average - $middle}]
        set lead_min [expr {$lead_min eq "" ? $lead : min($lead_min, $lead)}]
        set lead_max [expr {$lead_max eq "" ? $lead : max($lead_max, $lead)}]
        if {$lead < $low || $lead > $high} {
          lappend failures [format "%s %s: macro %s leads by %.3f ns, outside %.3f to %.3f ns" \
            $corner $clock $name $lead $low $high]
        }
        set slew [get_property [get_pins $name] slew_max]
        set macro_slew [expr {max($macro_slew, $slew)}]
        if {$slew > $macro_clock_slew} {
          lappend failures [format "%s %s: clock slew %.3f ns at %s, limit %.3f ns" $corner $clock $slew $name $macro_clock_slew]
        }
      }
    }

    set spread 0.0
    set port_count 0
    foreach {name middle} $registers {
      if {[dict exists $port_pins $name]} {
        incr port_count
        set spread [expr {max($spread, abs($middle - $average))}]
      }
    }

    if {$insertion > $clock_max_insertion} {
      lappend failures [format "%s %s: insertion %.3f ns, limit %.3f ns" $corner $clock $insertion $clock_max_insertion]
    }
    if {$skew > $clock_max_skew} {
      lappend failures [format "%s %s: register skew %.3f ns, limit %.3f ns" $corner $clock $skew $clock_max_skew]
    }
    if {$spread > $port_register_spread} {
      lappend failures [format "%s %s: port register %.3f ns from the mean, limit %.3f ns" $corner $clock $spread $port_register_spread]
    }
    set macro_figures {}
    foreach value [list $lead_min $lead_max $macro_slew] {
      if {$value eq ""} {
        lappend macro_figures -
      } else {
        lappend macro_figures [format %.3f $value]
      }
    }
    set line [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%s\t%d\t%.3f" $corner $clock [llength $times] $insertion $skew $average \
      [join $macro_figures \t] $port_count $spread]
    puts $report $line
    puts $line
  }
}
close $report

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock tree: insertion, skew, macro lead and port registers within their limits at both corners"
