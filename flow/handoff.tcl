source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set handoff_dir $build_dir/handoff
set view $::env(HANDOFF_VIEW)

# the repair corners of the flow, and the typical corner for the views only
dict set stdcell_libs typ sg13g2_stdcell_typ_1p20V_25C.lib
dict set macro_libs typ ${macro_master}_typ_1p20V_25C.lib
# the extraction rules are nominal, so the typical corner takes the extracted capacitance unscaled
dict set corner_capacitance typ 1.0

proc corner_name {corner} {
  global stdcell_libs
  regexp {^sg13g2_stdcell_(.*)\.lib$} [dict get $stdcell_libs $corner] -> name
  return $name
}

proc read_corner_libs {corner} {
  global platform stdcell_libs macro_libs
  read_liberty $platform/lib/[dict get $stdcell_libs $corner]
  read_liberty $platform/lib/[dict get $macro_libs $corner]
}

proc file_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc stop_on_failures {} {
  global failures
  if {[llength $failures]} {
    puts "FAIL: [join $failures "\nFAIL: "]"
    exit 1
  }
}

# abstract of the routed block
if {$view eq "abstract"} {
  read_db $build_dir/11_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  exit
}

# constraints of one mode as read, with the reference pins of the slow corner
if {$view in {func shift}} {
  read_corner_libs slow
  read_db $build_dir/11_final.odb
  read_spef $handoff_dir/${design}_slow.spef
  set ::clock_tree_built 1
  read_sdc constraints/$view.sdc
  write_sdc $handoff_dir/${design}_$view.sdc
  exit
}

# parasitics and timing model of one corner
if {$view eq "timing"} {
  set corner $::env(HANDOFF_CORNER)
  set work $handoff_dir/work/$corner
  file delete -force $work
  file mkdir $work

  # The model counts a driving cell on the clock port into every arc, so the func constraints
  # are read from a copy without the set_driving_cell lines that name a library cell.
  file copy constraints/func.sdc $work/func.sdc
  set in [open constraints/$design.sdc r]
  set out [open $work/$design.sdc w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s.*-lib_cell} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out

  read_corner_libs $corner
  read_db $build_dir/11_final.odb
  file link -symbolic $work/$design.spef $build_dir/11_final.spef
  read_corner_parasitics $work/$design.spef $corner
  file rename -force $work/${design}_$corner.spef $handoff_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $work/func.sdc
  set_propagated_clock [all_clocks]

  set name [corner_name $corner]
  write_timing_model -library_name ${design}_$name -cell_name $design $handoff_dir/${design}_$name.lib
  exit
}

# netlist and mode constraints: every name that the constraints use is in the netlist
if {$view eq "check_netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $handoff_dir/$design.v
  link_design $design
  set failures {}

  set pins [regexp -all -inline -line {^  PIN (\S+)} [file_text $handoff_dir/$design.lef]]
  set pins [lmap {match pin} $pins {if {$pin in {VDD VSS}} continue; set pin}]
  set ports [lmap port [get_ports *] {get_full_name $port}]
  if {[lsort $ports] ne [lsort $pins]} {
    lappend failures "netlist has [llength $ports] ports, the abstract [llength $pins] signal pins"
  }

  set found {}
  foreach mode {func shift} {
    set constraints [file_text $handoff_dir/${design}_$mode.sdc]
    set missing 0
    foreach {match kind names} [regexp -all -inline {get_(pins|ports) \{([^\}]*)\}} $constraints] {
      foreach name $names {
        if {[dict exists $found $kind $name]} continue
        dict set found $kind $name 1
        if {[llength [get_$kind -quiet $name]] == 0} {
          incr missing
        }
      }
    }
    if {$missing} {
      lappend failures "${design}_$mode.sdc names $missing pins or ports that the netlist lacks"
    }
    if {[catch {read_sdc $handoff_dir/${design}_$mode.sdc} message]} {
      lappend failures "${design}_$mode.sdc does not read back: $message"
    }
  }

  foreach corner {slow typ fast} {
    if {[catch {read_spef $handoff_dir/${design}_$corner.spef} message]} {
      lappend failures "${design}_$corner.spef does not read back: $message"
    }
  }
  stop_on_failures
  puts "netlist: [llength $ports] ports, [llength [get_cells *]] instances, constraints of func and shift\
    and parasitics of slow, typ and fast read"
  exit
}

if {$view ne "check"} {
  error "HANDOFF_VIEW must be abstract, func, shift, timing, check or check_netlist"
}

# every view present
set failures {}
set corners {slow typ fast}
set views [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend views ${design}_$corner.spef ${design}_[corner_name $corner].lib
}
foreach file $views {
  if {![file exists $handoff_dir/$file] || [file size $handoff_dir/$file] == 0} {
    lappend failures "$file is missing or empty"
  }
}
stop_on_failures

# abstract: outline, pins on their edges and layers
read_lef $tech_lef
read_lef $handoff_dir/$design.lef
set master [[ord::get_db] findMaster $design]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
if {$width != $die_width || $height != $die_height} {
  lappend failures "abstract is $width x $height um, the die is $die_width x $die_height um"
}
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  set pin_name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins $pin_name
    set expected {TopMetal1}
  } else {
    lappend signal_pins $pin_name
    set expected {}
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$expected eq ""} {
        if {[$box xMin] == 0} {
          set expected $west_pin_layer
        } elseif {[$box xMax] == [$master getWidth]} {
          set expected $east_pin_layer
        } elseif {[$box yMax] == [$master getHeight]} {
          set expected $north_pin_layer
        } else {
          lappend failures "pin $pin_name is on no edge of the abstract"
          continue
        }
      }
      if {$layer ne $expected} {
        lappend failures "pin $pin_name has a shape on $layer, not on $expected"
      }
    }
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  lappend failures "abstract has the supply pins {$supply_pins}, not VDD and VSS"
}
puts [format "abstract: %.0f x %.0f um, %d signal and %d supply pins" $width $height \
  [llength $signal_pins] [llength $supply_pins]]

# timing models: ports and arcs
set func_sdc [file_text $handoff_dir/${design}_func.sdc]
set constant_ports [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{?([^\}\]]+)} $func_sdc]
set constant_ports [lmap {match port} $constant_ports {set port}]
if {![regexp {set_load -pin_load (\S+) \[get_ports \{m_axis_tdata\[0\]\}\]} $func_sdc -> output_load]} {
  lappend failures "${design}_func.sdc sets no load on m_axis_tdata\[0\]"
}

define_corners {*}$corners
foreach corner $corners {
  set name [corner_name $corner]
  if {[catch {read_liberty -corner $corner $handoff_dir/${design}_$name.lib} message]} {
    lappend failures "${design}_$name.lib does not read back: $message"
    continue
  }
  set cell [get_lib_cells ${design}_$name/$design]
  set arcs {}
  set clocks {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set to [[$arc_set to] name]
    if {[string match "* clock tree path" $role]} {
      lappend clocks $to
    } else {
      dict lappend arcs $to $role
    }
  }
  set ports {}
  set untimed {}
  foreach port [get_lib_pins ${design}_$name/$design/*] {
    if {[$port is_bus]} continue
    set port_name [$port name]
    lappend ports $port_name
    if {$port_name in $clocks || $port_name in $constant_ports} continue
    set roles [expr {[dict exists $arcs $port_name] ? [dict get $arcs $port_name] : {}}]
    if {[get_property $port direction] eq "output"} {
      set needed "Reg Clk to Q"
    } else {
      set needed setup
    }
    if {$needed ni $roles} {
      lappend untimed $port_name
    }
  }
  if {[lsort $ports] ne [lsort $signal_pins]} {
    lappend failures "$name model has [llength $ports] ports, the abstract [llength $signal_pins] signal pins"
  }
  if {[llength $untimed]} {
    lappend failures "$name model has no clock arc at [llength $untimed] ports: [lrange $untimed 0 9]"
  }
  puts "$name model: [llength $ports] ports, clocks [lsort -unique $clocks], [llength [dict keys $arcs]] ports with arcs"
}

stop_on_failures

# clock to output of m_axis_tdata[0], on a probe that instantiates the block
set probe $handoff_dir/work/check/probe.v
file mkdir [file dirname $probe]
set stream [open $probe w]
puts $stream "module handoff_probe (core_clk, data);"
puts $stream "  input core_clk;"
puts $stream "  output \[255:0\] data;"
puts $stream "  $design block (.core_clk(core_clk), .m_axis_tdata(data));"
puts $stream "endmodule"
close $stream
read_verilog $probe
link_design handoff_probe
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_load $output_load [get_ports {data[0]}]
set_output_delay 0.0 -clock core_clk [get_ports {data[0]}]
set delays {}
foreach corner $corners {
  set path [find_timing_paths -to [get_ports {data[0]}] -corner $corner -path_delay max]
  dict set delays $corner [get_property [lindex [get_property $path points] end] arrival]
  puts [format "%s m_axis_tdata\[0\] after core_clk: %.3f ns at %s pF" [corner_name $corner] \
    [dict get $delays $corner] $output_load]
}
if {[dict get $delays fast] >= [dict get $delays slow]} {
  lappend failures "fast clock to output is not below the slow one"
}

stop_on_failures
puts "handoff: [llength $views] views present, abstract and models read back"
