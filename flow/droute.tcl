source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_corners $build_dir/9_groute.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Fill goes in before the route, so that the router sees it. Decap cells are left out because
# they break the kit's Metal1 spacing rule (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

set reports $build_dir/reports
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] end] \
  -output_drc $reports/droute_drc.rpt -droute_time_limit $droute_time_limit -verbose 1

# A net whose metal closes a ring or ends in a stub is routed once more on its own, with the
# sound wires held. The router's rule check does not count these, but the routed check does.
# A lane net of the derivative kept its Metal1 ring at the driver pin on every seed, so the later
# tries take the next seed and keep their vias inside the pins.
set faulty [wiring_fault_nets]
puts "wiring faults on [llength $faulty] nets"
set route_seed 0
while {[llength $faulty] && $route_seed < 3} {
  foreach net $faulty {
    puts "route again with seed $route_seed: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  set pin_vias [expr {$route_seed > 0 ? {-via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1} : {}}]
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] end] \
    -output_drc $reports/droute_drc.rpt -droute_time_limit $droute_time_limit -verbose 1 -or_seed $route_seed {*}$pin_vias
  set faulty [wiring_fault_nets]
  puts "wiring faults on [llength $faulty] nets"
  incr route_seed
}

# antennas left by the route, then opens and faults of the wiring
check_antennas -report_file $reports/droute_antennas.rpt
wiring_fault_count

write_db $build_dir/10_droute.odb
write_def $build_dir/10_droute.def
write_verilog -remove_cells $fill_cells $build_dir/10_droute.v
