source flow/settings.tcl
source flow/common.tcl
set odb_file $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set table $::env(CHECK_TABLE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set stage [file rootname [file tail $odb_file]]

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/[dict get $stdcell_libs $corner]
  read_liberty -corner $corner [dict get $macro_libs $corner]
}
read_db $odb_file

# from the clock-tree stage on, clocks propagate and port budgets count from the mean register arrival
set ::clock_tree_built [expr {[[ord::get_db_block] findInst macro_clock_root] ne "NULL"}]
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
use_extraction_rules $extraction_rules
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} elseif {![info exists ::env(CHECK_IDEAL_LEAD)] || $::env(CHECK_IDEAL_LEAD)} {
  # the planned macro lead as an ideal latency, as placement sees it (CHECK_IDEAL_LEAD=0 leaves it out)
  set lead [expr {([lindex $macro_lead_target 0] + [lindex $macro_lead_target 1]) / 2.0}]
  set_clock_latency [expr {-$lead}] [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == A_CLK"]
  puts [format "ideal clocks, macro clock pins %.3f ns early" $lead]
}

# extracted wires where the stage has them, else placement estimates
if {$spef ne "" && [file exists $spef]} {
  read_corner_parasitics $spef {slow fast}
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

proc plain {name} {
  string map {\\ ""} $name
}

proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [plain [get_full_name $cell]]]} {
      lappend found $cell
    }
  }
  return $found
}

proc pins_named {cells pattern} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp $pattern [plain [get_full_name $pin]]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# selections, with register ends at their functional data pin
set macros [get_cells -filter "ref_name == $macro_master" *]
set macro_inputs [pins_named $macros {/A_(ADDR|DIN|BM|WEN|MEN|REN)(\[\d+\])?$}]
set coef_capture [registers_named {^u_coef_memory\.g_byte\[\d+\]\.coef_byte_q\[}]
set coef_bytes [pins_named [registers_named {^u_lane_array\.g_row\[\d+\]\.coef_byte_q\[}] {/D$}]
set lane_data [registers_named {^u_lane_array\.g_lane\[\d+\]\.u_lane\.data_q\[}]
set accumulators [pins_named [registers_named {^u_lane_array\.g_lane\[\d+\]\.u_lane\.g_row\[\d+\]\.u_mac\.(acc|hold)_q\[}] {/D$}]
set reset_release [registers_named {^u_(core|ring)_reset_sync\.g_async\.u_sync\.stage2_q}]
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set west_outputs [get_ports s_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set scan_data [pins_named [all_registers -cells] {/SCD$}]
set gate_cells [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set gate_enables [pins_named $gate_cells {/GATE$}]
set fifo_enables [pins_named [get_cells -filter "ref_name == sg13g2_slgcp_1" u_ingest.g_entry*] {/GATE$}]

# each class and its path selections
if {$mode eq "func"} {
  set classes [list \
    sram_read [list [list -from $macros -to [all_registers -data_pins]]] \
    bank_select [list [list -to [pins_named $lane_data {/D$}]]] \
    macro_inputs [list [list -from [all_registers -clock_pins] -to $macro_inputs]] \
    coefficient_hop [list [list -from $coef_capture -to $coef_bytes]] \
    lane_data_fanout [list [list -from $lane_data -to $accumulators]] \
    m_axis_tready [list [list -from [get_ports m_axis_tready]]] \
    west_ports [list [list -from $west_inputs] [list -to $west_outputs]] \
    east_ports [list [list -to $east_outputs]] \
    ring_ports [list [list -from $ring_inputs] [list -to $ring_outputs]] \
    crossings [list [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
      [list -from [get_clocks ring_clk] -to [get_clocks core_clk]]] \
    reset_release [list [list -from $reset_release -to [all_registers -async_pins]]] \
    clock_gate_enables [list [list -to $gate_enables]] \
    ingest_fifo_enables [list [list -to $fifo_enables]] \
    all_paths [list {}]]
} else {
  set classes [list \
    scan_shift [list [list -to $scan_data] [list -from [get_ports {scan_in[*]}]] [list -to [get_ports {scan_out[*]}]]] \
    all_paths [list {}]]
}

# Crossings are bounded by set_max_delay alone and have no hold check.
set without_hold {crossings}

# endpoints of a selection with negative slack at one corner
proc failing_endpoints {side corner selection} {
  set ends {}
  foreach path [find_timing_paths {*}$selection -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return $ends
}

# worst path of a selection at one corner: slack, start and end
proc worst_path {side corner selection} {
  set worst {}
  foreach path [find_timing_paths {*}$selection -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [plain [get_full_name [get_property $path startpoint]]] [plain [get_full_name [get_property $path endpoint]]]]
    }
  }
  return $worst
}

set failures {}
set out [open $table w]
puts $out "stage\tmode\tclass\tsetup_slow_ns\tsetup_failing\thold_fast_ns\thold_failing\tsetup_from\tsetup_to\thold_from\thold_to\tparasitics"
foreach {class selections} $classes {
  set setup {}
  set hold {}
  set setup_ends {}
  set hold_ends {}
  foreach selection $selections {
    set empty [lmap {option value} $selection { expr {[llength $value] ? [continue] : $option} }]
    if {[llength $empty]} {
      lappend failures "$class: [join $empty {, }] selects nothing"
      continue
    }
    foreach {side corner name} {max slow setup min fast hold} {
      lappend ${name}_ends {*}[failing_endpoints $side $corner $selection]
      set path [worst_path $side $corner $selection]
      if {[llength $path] && (![llength [set $name]] || [lindex $path 0] < [lindex [set $name] 0])} {
        set $name $path
      }
    }
  }
  if {![llength $setup]} {
    lappend failures "$class: no constrained setup path"
  }
  if {![llength $hold] && $class ni $without_hold} {
    lappend failures "$class: no constrained hold path"
  }
  lassign [concat [lrange [concat $setup {- - -}] 0 2] [lrange [concat $hold {- - -}] 0 2]] \
    setup_slack setup_from setup_to hold_slack hold_from hold_to
  set setup_text [if {$setup_slack eq "-"} { list - } else { format %.3f $setup_slack }]
  set hold_text [if {$hold_slack eq "-"} { list - } else { format %.3f $hold_slack }]
  set setup_failing [llength [lsort -unique $setup_ends]]
  set hold_failing [llength [lsort -unique $hold_ends]]
  puts [format "%s %-17s setup %8s ns (slow) %6d failing  hold %8s ns (fast) %6d failing  %s -> %s" $mode $class \
    $setup_text $setup_failing $hold_text $hold_failing $setup_from $setup_to]
  puts $out [join [list $stage $mode $class $setup_text $setup_failing $hold_text $hold_failing $setup_from $setup_to \
    $hold_from $hold_to $parasitics] \t]
}
close $out
puts "$mode: $stage with $parasitics, table in $table"

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
