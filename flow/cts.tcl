source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_corners $build_dir/7_placed.odb 0
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] slice_sites.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# The macros leave the register tree, which would balance them with the registers, and get a
# shorter branch of their own after it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    [$inst findITerm A_CLK] disconnect
  }
}

# No vertical layer crosses a macro, so a tree net that joins two channels of the macro column has
# to leave one channel at its east end and enter the other there, a detour that the tree builder
# does not foresee. Each channel's clock sinks therefore hang on a root of their own at the
# channel's east end, and the builder grows the tree inside the channel from there.
set column_west [expr {$macro_west - $macro_halo}]
set column_east [expr {$lane_west - $macro_halo}]
dict for {channel first_row} $channel_rows {
  set bottom [row_bottom $first_row]
  set top [row_bottom [expr {$first_row + $channel_row_count}]]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    lassign [lmap value [[$iterm getInst] getLocation] { ord::dbu_to_microns $value }] x y
    if {[$iterm isInputSignal] && $x > $column_west && $x < $column_east && $y >= $bottom && $y < $top} {
      lappend sinks $iterm
    }
  }
  set root [odb::dbInst_create $block [find_master $channel_clock_cell] channel_clock_$channel]
  $root setLocation [ord::microns_to_dbu [site_x [expr {$column_east + $macro_halo}]]] \
    [ord::microns_to_dbu [row_bottom [expr {$first_row + $channel_row_count / 2}]]]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block channel_clock_${channel}_out]
  $root_net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $clock_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $root_net
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
  }
  puts "channel $channel: [llength $sinks] clock sinks on channel_clock_$channel"
}
global_connect
detailed_placement

# the roots stay at the channel mouths, neither moved nor copied by the builder
set_dont_touch [get_cells channel_clock_*]

# register trees of both clocks, leaves within the fanout limit
set_cts_config -sink_clustering_size $clock_max_fanout
set tree_options [list -max_skew $clock_tree_skew]
if {$clock_buffer_distance ne "none"} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# The tree puts one buffer behind each clock gate, and each gate moves beside its buffer. The gate
# is the weakest cell on its way (sg13g2_slgcp_1), and its routed wire to a buffer placed among the
# registers moved single gate groups up to 40 ps later than the tree had them.
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match *buf* [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [$buffer getLocation] x y
  $inst setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $y
  incr gates_moved
}
puts "clock gates moved beside their tree buffer: $gates_moved"
detailed_placement

# Macro branch: a driver at the clock pin and one at the mouth of the coefficient channel, then
# one driver north, one south and one beside it, and a leaf in each channel. The
# two trunk drivers form a pair, so the trunk cell may be an inverter.
proc branch_cell {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $output connect $net
  return $net
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc channel_middle {key} {
  global channel_rows channel_row_count
  row_bottom [expr {[dict get $channel_rows $key] + $channel_row_count / 2}]
}

proc channel_macros {key} {
  if {$key eq "coef"} {
    return [list [find_inst u_coef_memory.u_sram.u_macro]]
  }
  regexp {\d} $key pair
  list [find_inst "u_stripe_buffer.g_pair\[$pair\].u_sram_a.u_macro"] [find_inst "u_stripe_buffer.g_pair\[$pair\].u_sram_b.u_macro"]
}

set spine_x [expr {$lane_west + $macro_spine_offset}]
lassign [pin_point [lindex [[$block findBTerm core_clk] getBPins] 0]] entry_x entry_y
set entry_y [expr {$entry_y - 2 * $row_height}]

set trunk [branch_cell macro_clock_root $macro_trunk_cell $entry_x $entry_y $clock_net]

# The trunk from the entry to the coefficient channel is about a millimetre long, and one driver
# left 0.15 ns at its end against the 0.14 ns clock-path limit, so a repeater halves it.
set repeater [branch_cell macro_clock_trunk $macro_branch_cell [expr {($entry_x + $spine_x) / 2}] \
  [expr {($entry_y + [channel_middle coef]) / 2}] $trunk]
set spine [branch_cell macro_clock_spine $macro_trunk_cell $spine_x [channel_middle coef] $repeater]
foreach {side channels} {north {pair0 pair1} coef coef south {pair2 pair3}} {
  set y [expr {([channel_middle [lindex $channels 0]] + [channel_middle [lindex $channels end]]) / 2}]
  set feed [branch_cell macro_clock_$side $macro_branch_cell $spine_x $y $spine]
  foreach channel $channels {
    set pins [lmap inst [channel_macros $channel] { $inst findITerm A_CLK }]
    # halfway between the mouth and the clock pins, so that neither the shared feed nor the leaf
    # drives the whole 400 um of channel (0.20 ns at the leaf input with the leaf under the pins)
    set leaf_x [expr {([lindex [pin_point [lindex $pins 0]] 0] + $spine_x) / 2}]
    set leaf [branch_cell macro_clock_leaf_$channel $macro_leaf_cell $leaf_x [channel_middle $channel] $feed]
    foreach pin $pins {
      $pin connect $leaf
    }
  }
}
global_connect
detailed_placement

# The lead is brought to its target at the slow corner by delay cells, at the root of the
# macro branch where it is too long and ahead of the register tree where it is too short. The
# register mean is the one that the constraints count port budgets from.
proc measure_macro_lead {} {
  global macro_master
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+15 end] %f:%f early late] != 2} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $macro_master} {
      lappend macros [expr {($early + $late) / 2}]
    } elseif {1 ni [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      lappend registers [expr {($early + $late) / 2}]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set macro_mean [expr {[tcl::mathop::+ {*}$macros] / double([llength $macros])}]
  return [expr {$register_mean - $macro_mean}]
}

# a delay cell between a net and all its loads but the one named
proc delay_loads {net keep name master x y} {
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $keep ? $iterm : [continue]}
  }]
  set delayed [branch_cell $name $master $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
}

# The clock port drives one buffer beside it, which feeds the register tree and the macro branch.
# With both roots on the port net (58 fF of pins) the assumed sg13g2_buf_4 driver gave 0.150 ns at
# their inputs in the sign-off timer, against the 0.14 ns clock-path limit.
delay_loads $clock_net "" core_clock_input $clock_input_cell $entry_x $entry_y
set tree_net [$block findNet core_clock_input_out]
detailed_placement

estimate_parasitics -placement
set lead [measure_macro_lead]
puts [format "macro lead at the slow corner: %.3f ns" $lead]
lassign $macro_lead_target lead_low lead_high
set macro_delays 0
set register_delays 0
while {$macro_delays + $register_delays < $lead_delay_limit} {
  if {$lead > $lead_high && !$register_delays} {
    set root_net [$block findNet macro_clock_root_out]
    delay_loads $root_net "" macro_clock_delay_[incr macro_delays] $macro_delay_cell $entry_x $entry_y
  } elseif {$lead < $lead_low && !$macro_delays} {
    delay_loads $tree_net macro_clock_root register_clock_delay_[incr register_delays] $register_delay_cell $entry_x $entry_y
  } else {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set lead [measure_macro_lead]
  puts [format "macro lead at the slow corner with %d macro and %d register delay cells: %.3f ns" \
    $macro_delays $register_delays $lead]
}
if {$lead < $lead_low || $lead > $lead_high} {
  puts [format "WARNING: macro lead %.3f ns is outside its target of %.2f to %.2f ns" $lead $lead_low $lead_high]
}

keep_clock_branch

# port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_flow_sdc 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners with a margin for the macro inputs
limit_slow_capacitance
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_slack cts
report_clock_latency > $build_dir/reports/cts_latency.rpt
report_design_area

write_db $build_dir/8_cts.odb
