source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_corners $::env(ECO_BASE_ODB)
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# edits of the patch: only the pins of spare cells and of the loads that move change, and every
# net that gains or loses a pin is routed again
set eco_nets {}
set eco_cells {}

proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc eco_touch {net} {
  global eco_nets
  if {[lsearch -exact $eco_nets $net] < 0} {
    lappend eco_nets $net
  }
}

# Spares and their tie nets carry dont_touch, which the database enforces on every connection.
# It is lifted for the edit and set again afterwards.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    eco_touch $old
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  eco_touch $net
}

# a spare gate: its output drives a new net, its inputs leave their ties for the named nets
proc eco_gate {spare output net_name inputs} {
  global block eco_cells
  set inst [find_inst $spare]
  if {![string match spare_* [$inst getName]]} {
    error "$spare is not a spare cell"
  }
  if {[[$inst findITerm $output] getNet] ne "NULL"} {
    error "$spare/$output is already connected"
  }
  set net [odb::dbNet_create $block $net_name]
  eco_connect $inst $output $net
  foreach {pin source} $inputs {
    eco_connect $inst $pin [eco_net $source]
  }
  lappend eco_cells $inst
  puts "eco: $spare ([[$inst getMaster] getName]) drives $net_name from $inputs"
  return $net
}

# a load pin leaves its net for a net of the patch
proc eco_move {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set old [[$inst findITerm $pin] getNet]
  eco_connect $inst $pin [eco_net $net_name]
  puts "eco: $inst_name/$pin moves from [$old getName] to $net_name"
}

set placement_before {}
foreach inst [$block getInsts] {
  lappend placement_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $::env(ECO_PATCH)

# every touched net loses its wires and is routed anew around the wiring that stays
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $eco_cells] spare cells used, [llength $eco_nets] nets routed again"
set stream [open $reports/eco_nets.txt w]
foreach net $eco_nets {
  puts $stream [$net getName]
}
close $stream

detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] end] \
  -output_drc $reports/eco_drc.rpt -droute_time_limit $droute_time_limit -verbose 1

set faulty [wiring_fault_nets]
puts "wiring faults on [llength $faulty] nets"
if {[llength $faulty]} {
  foreach net $faulty {
    puts "route again: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] end] \
    -output_drc $reports/eco_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
}

# no cell may have been added, removed, moved, turned or resized
set placement_after {}
foreach inst [$block getInsts] {
  lappend placement_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $placement_before] ne [lsort $placement_after]} {
  error "the ECO changed the cells or their places"
}
puts "eco: [llength $placement_after] cells, all as in the release"

# timing on extracted wires, each corner with its own capacitance, as the final stage reads it
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/11_final.spef
read_corner_parasitics $build_dir/11_final.spef {slow fast}

check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt
wiring_fault_count
detailed_route -check_only -output_drc $reports/final_drc.rpt
write_db $build_dir/11_final.odb
write_def $build_dir/11_final.def
write_verilog -remove_cells $fill_cells $build_dir/11_final.v

report_slack final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
check_setup -verbose > $reports/final_check_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through [get_nets eco_*] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/eco_paths_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -through [get_nets eco_*] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $reports/eco_paths_hold_$corner.rpt
}
report_design_area
