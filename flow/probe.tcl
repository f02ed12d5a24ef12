source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set probe_dir $::env(PROBE_DIR)
set step $::env(PROBE_STEP)
set top ${design}_probe
set abstract $handoff_dir/$design.lef
file mkdir $probe_dir

# one line per figure, in the log and in the step's results file
set results $probe_dir/results_$step.tsv
file delete $results
proc record {key value} {
  global results
  set stream [open $results a]
  puts $stream "$key\t$value"
  close $stream
  puts "probe: $key: $value"
}

proc violation_count {report} {
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$report holds violations in a form that is not counted"
  }
  return $count
}

# The long-wire input has no diode inside the block. Its port moves along the north edge, so
# that the top wire alone passes the metal ratio limit on the block's gate area.
set long_wire_pin {scan_in[0]}
set long_wire_shift 300.0

# the unrepaired routing read with a copy of the abstract that has no antenna statements
if {$step eq "bare"} {
  set bare $probe_dir/${design}_bare.lef
  set in [open $abstract r]
  set out [open $bare w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*ANTENNA} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $bare
  read_def $probe_dir/probe_unrepaired.def
  record antennas_without_data [check_antennas -verbose -report_file $probe_dir/antennas_without_data.rpt]
  record long_wire_without_data [check_antennas -net $long_wire_pin]
  exit
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
set master [find_master $design]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]

# top netlist: a port for every signal pin of the block, buses as in the block
set buses [dict create]
set singles {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} [$term getName] -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      set bus [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      set bus [list $direction $bit $bit]
    }
    dict set buses $base $bus
  } else {
    lappend singles [list [$term getName] $direction]
  }
}
set ports [concat [dict keys $buses] [lmap single $singles {lindex $single 0}]]
set netlist $probe_dir/$top.in.v
set stream [open $netlist w]
puts $stream "module $top ([join $ports {, }]);"
dict for {base bus} $buses {
  lassign $bus direction low high
  puts $stream "  $direction \[$high:$low\] $base;"
}
foreach single $singles {
  puts $stream "  [lindex $single 1] [lindex $single 0];"
}
puts $stream "  $design block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design $top

# die: the block and its margin on each side, with core and rows as in the flow
set margin 100.0
set block_width [expr {[$master getWidth] / double($micron)}]
set block_height [expr {[$master getHeight] / double($micron)}]
if {$block_width != $die_width || $block_height != $die_height} {
  error "abstract is $block_width x $block_height um, the outline $die_width x $die_height um"
}
set probe_width [expr {$block_width + 2 * $margin}]
set probe_height [expr {$block_height + 2 * $margin}]
set core_rows [expr {int(($probe_height - 2 * $core_bottom) / $row_height)}]
set core_sites [expr {int(($probe_width - 2 * $core_left) / $site_width)}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $probe_width $probe_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_sites * $site_width}] \
    [expr {$core_bottom + $core_rows * $row_height}]]
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}

# The block stands on the track grid point nearest the margin, so that its pins keep the
# places on the tracks that they have in the block.
set block_x [expr {round($margin / $track_x_pitch) * $track_x_pitch}]
set block_y [expr {round($margin / $track_y_pitch) * $track_y_pitch}]
place_macro -macro_name block -location [list $block_x $block_y] -orientation R0 -exact
set block_inst [find_inst block]
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
record die "$probe_width x $probe_height um, block at ($block_x, $block_y) um"

# antenna data of the long-wire input
set term [$master findMTerm $long_wire_pin]
set model [$term getDefaultAntennaModel]
if {[$term getIoType] ne "INPUT" || [llength [$term getDiffArea]] || $model eq "NULL"
    || [llength [$model getGateArea]] == 0} {
  error "$long_wire_pin is not an input with gate area and without diffusion area in the abstract"
}
set gate_area [lindex [$model getGateArea] 0 0]
set stream [open $abstract r]
set text [read $stream]
close $stream
set start [string first "PIN $long_wire_pin\n" $text]
set body [string range $text $start [string first "END $long_wire_pin\n" $text $start]]
if {![regexp {ANTENNAMAXAREACAR (\S+) LAYER (\S+)} $body -> block_ratio ratio_layer]} {
  error "$long_wire_pin has no cumulative area ratio in the abstract"
}
set ratio_limit [[[[ord::get_db] getTech] findLayer $ratio_layer] getDefaultAntennaRule]
set ratio_limit [$ratio_limit getCAR]

# top ports opposite the block pins, on the same layer
set bbox [$block_inst getBBox]
set counts [dict create]
foreach iterm [$block_inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {[$box xMin] == [$bbox xMin]} {
    set edge west
    set location [list [expr {$pin_length / 2}] $y]
  } elseif {[$box xMax] == [$bbox xMax]} {
    set edge east
    set location [list [expr {$probe_width - $pin_length / 2}] $y]
  } elseif {[$box yMax] == [$bbox yMax]} {
    set edge north
    set location [list $x [expr {$probe_height - $pin_length / 2}]]
  } else {
    set edge south
    set location [list $x [expr {$pin_length / 2}]]
  }
  if {$name eq $long_wire_pin} {
    if {$edge ne "north"} {
      error "$long_wire_pin is not on the north edge"
    }
    set location [list [expr {$x + $long_wire_shift}] [lindex $location 1]]
    set distance [expr {abs($long_wire_shift) + [lindex $location 1] - $y}]
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set wire_ratio [expr {$distance * $width / $gate_area}]
    record long_wire_expected [format "%s, gate %.4f um2, %.1f um of %.2f um wire, ratio %.1f +\
      %.1f in the block = %.1f, limit %.0f" $name $gate_area $distance $width $wire_ratio $block_ratio \
      [expr {$wire_ratio + $block_ratio}] $ratio_limit]
  }
  set size [expr {$edge in {west east} ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  dict incr counts "$edge $layer"
}
dict for {key count} $counts {
  record "ports $key" $count
}

# no power grid, since no signal route needs one
set_routing_layers -signal $signal_layers
dict for {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $probe_dir/groute_congestion.rpt -verbose

# first route without the router's antenna cure, so that the checks see the long wire
set top_layer [lindex [split $signal_layers -] end]
route_without_antenna_repair -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $probe_dir/droute_unrepaired_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
set long_wire [[ord::get_db_block] findNet $long_wire_pin]
record long_wire_length [format "%.2f um" [ord::dbu_to_microns [[$long_wire getWire] getLength]]]
record router_violations_unrepaired [violation_count $probe_dir/droute_unrepaired_drc.rpt]
record wiring_faults_unrepaired [wiring_fault_count]
record antennas_with_data [check_antennas -verbose -report_file $probe_dir/antennas_with_data.rpt]
record long_wire_with_data [check_antennas -net $long_wire_pin]
write_db $probe_dir/probe_unrepaired.odb
write_def $probe_dir/probe_unrepaired.def

# antenna repair as in the flow, then the route again with its own antenna cure
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $probe_dir/droute_drc.rpt -droute_time_limit $droute_time_limit -verbose 1
set diodes [llength [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq $antenna_cell ? $inst : [continue]}
}]]
record diodes $diodes

# checks of the repaired routing
record antennas_after_repair [check_antennas -verbose -report_file $probe_dir/antennas_after_repair.rpt]
record long_wire_after_repair [check_antennas -net $long_wire_pin]
record router_violations [violation_count $probe_dir/droute_drc.rpt]
record wiring_faults [wiring_fault_count]
set routed 0
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
record nets_routed "$routed of $signal_nets"

write_db $probe_dir/probe.odb
write_def $probe_dir/probe.def
write_verilog $probe_dir/probe.v

# top nets extracted with the flow's rules, each corner with its own capacitance scale
extract_parasitics -ext_model_file $extraction_rules
write_spef $probe_dir/probe.spef
foreach corner {slow fast} {
  read_corner_parasitics $probe_dir/probe.spef $corner
}
