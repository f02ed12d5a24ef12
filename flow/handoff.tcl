source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set view $::env(HANDOFF_VIEW)

# the repair corners of the flow, and the typical corner for the views only
dict set stdcell_libs typ sg13g2_stdcell_typ_1p20V_25C.lib
dict set macro_libs typ $macro_lib_dir/${macro_master}_typ_1p20V_25C.lib
# the extraction rules are nominal, so the typical corner takes the extracted capacitance unscaled
dict set corner_capacitance typ 1.0
set corners {slow typ fast}

proc corner_name {corner} {
  global stdcell_libs
  regexp {^sg13g2_stdcell_(.*)\.lib$} [dict get $stdcell_libs $corner] -> name
  return $name
}

proc read_corner_libs {corner args} {
  global platform stdcell_libs macro_libs
  read_liberty {*}$args $platform/lib/[dict get $stdcell_libs $corner]
  read_liberty {*}$args [dict get $macro_libs $corner]
}

proc file_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# edge of a pin box on the die
proc pin_edge {x_min y_min x_max y_max width height} {
  if {$x_min == 0} {
    return west
  } elseif {$x_max == $width} {
    return east
  } elseif {$y_max == $height} {
    return north
  } elseif {$y_min == 0} {
    return south
  }
  return none
}

proc fail {file message} {
  global failures
  lappend failures "$file: $message"
}

proc stop_on_failures {} {
  global failures
  if {[llength $failures]} {
    puts "FAIL: [join $failures "\nFAIL: "]"
    exit 1
  }
}

# a view that is missing or empty is not read
proc present {file} {
  global handoff_dir
  set path $handoff_dir/$file
  if {![file exists $path] || [file size $path] == 0} {
    fail $file "missing or empty"
    return 0
  }
  return 1
}

# rows of a tab-separated view below its header line
proc table_rows {file header} {
  global handoff_dir
  set lines [split [string trimright [file_text $handoff_dir/$file] \n] \n]
  if {[lindex $lines 0] ne [join $header \t]} {
    fail $file "header is not '[join $header]'"
    return {}
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row [split $line \t]
    if {[llength $row] != [llength $header]} {
      fail $file "line '$line' has [llength $row] fields, not [llength $header]"
      return {}
    }
    lappend rows $row
  }
  return $rows
}

proc summary {items} {
  if {[llength $items] > 5} {
    return "[join [lrange $items 0 4] {, }] and [expr {[llength $items] - 5}] more"
  }
  return [join $items {, }]
}

# the kit's views and the final netlist, linked
proc link_netlist {corners_read} {
  global tech_lef cell_lef macro_lef handoff_dir design
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $macro_lef
  if {[llength $corners_read] > 1} {
    define_corners {*}$corners_read
    foreach corner $corners_read {
      read_corner_libs $corner -corner $corner
    }
  } else {
    read_corner_libs $corners_read
  }
  if {[catch {read_verilog $handoff_dir/$design.v; link_design $design} message]} {
    fail $design.v "does not link: $message"
    stop_on_failures
  }
}

# abstract of the routed block
if {$view eq "abstract"} {
  read_db $build_dir/11_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  exit
}

# core period of each grade's constraints
proc grade_period {grade} {
  expr {$grade eq "f180_" ? $::env(HANDOFF_F180_PERIOD) : $::env(HANDOFF_SPEC_PERIOD)}
}

# constraints of one mode and grade as read, with the reference pins of the slow corner
if {[regexp {^(f180_)?(func|shift)$} $view -> grade mode]} {
  read_corner_libs slow
  read_db $build_dir/11_final.odb
  read_spef $handoff_dir/${design}_slow.spef
  set ::clock_tree_built 1
  set ::CORE_PERIOD [grade_period $grade]
  read_sdc constraints/$mode.sdc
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

# shift-mode timing model of one corner, on that corner's hand-off parasitics
if {$view eq "shift_timing"} {
  set corner $::env(HANDOFF_CORNER)
  set work $handoff_dir/work/shift_$corner
  file delete -force $work
  file mkdir $work

  # The shift constraints hold scan_en at 1, which leaves it without arcs. The copy keeps
  # test_mode at 1 and frees scan_en, so the model times it against both clocks. It also
  # drops the library driving cell, as for the func models.
  file copy constraints/shift.sdc $work/shift.sdc
  set in [open constraints/$design.sdc r]
  set out [open $work/$design.sdc w]
  set freed 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_case_analysis 1 \[get_ports scan_en\]} $line]} {
      incr freed
    } elseif {![regexp {^\s*set_driving_cell\s.*-lib_cell} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  if {$freed != 1} {
    error "constraints/$design.sdc: expected one line that holds scan_en at 1 in shift mode, found $freed"
  }

  read_corner_libs $corner
  read_db $build_dir/11_final.odb
  read_spef $handoff_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $work/shift.sdc
  set_propagated_clock [all_clocks]

  set name shift_[corner_name $corner]
  write_timing_model -library_name ${design}_$name -cell_name $design $handoff_dir/${design}_$name.lib
  exit
}

# signal pins by edge, west and east from north to south, north and south from west to east
if {$view eq "pin_order"} {
  read_db $build_dir/11_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set edge [pin_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMax] [$die yMax]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set along [expr {$edge in {west east} ? -$y : $x}]
    dict lappend pins $edge [list $along [$bterm getName] $layer $x $y]
  }
  set stream [open $handoff_dir/${design}_pin_order.tsv w]
  puts $stream [join {edge order port layer x_um y_um} \t]
  foreach edge {west east north south none} {
    if {![dict exists $pins $edge]} {
      continue
    }
    set order 0
    foreach pin [lsort -real -index 0 [dict get $pins $edge]] {
      lassign $pin along name layer x y
      puts $stream [join [list $edge [incr order] $name $layer [format %.3f $x] [format %.3f $y]] \t]
    }
  }
  close $stream
  exit
}

# Each read mode below opens its views in a fresh session and prints a line per view, or a FAIL
# line that names the view. The views line lets make name them where the session stops on an error.
set failures {}
set lef $design.lef
set pin_order ${design}_pin_order.tsv
set pin_order_header {edge order port layer x_um y_um}

# abstract: outline, pins on their edges and layers, and the pin order along each edge
if {$view eq "read_abstract"} {
  puts "views: $lef $pin_order"
  if {[present $lef] && [catch {read_lef $tech_lef; read_lef $handoff_dir/$lef} message]} {
    fail $lef "does not read: $message"
  }
  stop_on_failures
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail $lef "holds no macro $design"
    stop_on_failures
  }

  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  if {$width != $die_width || $height != $die_height} {
    fail $lef "macro is $width x $height um, the die is $die_width x $die_height um"
  }
  set pin_edges {}
  set supply_pins {}
  foreach term [$master getMTerms] {
    set pin_name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supply_pins $pin_name
      continue
    }
    set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
    if {[llength $boxes] == 0} {
      fail $lef "pin $pin_name has no shape"
      continue
    }
    foreach box $boxes {
      set edge [pin_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getWidth] [$master getHeight]]
      set layer [[$box getTechLayer] getName]
      switch $edge {
        west {set expected $west_pin_layer}
        east {set expected $east_pin_layer}
        north {set expected $north_pin_layer}
        default {set expected none}
      }
      if {$layer ne $expected} {
        fail $lef "pin $pin_name has a shape on $layer at the $edge edge"
      }
      dict set pin_edges $pin_name [list $edge [expr {$edge in {west east} ? -[$box yMin] : [$box xMin]}]]
    }
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    fail $lef "supply pins are {$supply_pins}, not VDD and VSS"
  }
  puts [format "%s: %.0f x %.0f um, %d signal pins, supply pins %s" $lef $width $height \
    [dict size $pin_edges] [join [lsort $supply_pins] {, }]]

  # antenna data: gate area and the cumulative ratios of the block's wiring on every input, the
  # diffusion area on every output, and the worst ratio of each edge by layer
  set text [file_text $handoff_dir/$lef]
  set bare_inputs {}
  set bare_outputs {}
  set worst {}
  set counts {}
  set bodies {}
  set pin_name ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin_name $name
      dict set bodies $pin_name ""
    } elseif {$pin_name ne "" && $line eq "  END $pin_name"} {
      set pin_name ""
    } elseif {$pin_name ne ""} {
      dict append bodies $pin_name "$line\n"
    }
  }
  dict for {pin_name body} $bodies {
    if {$pin_name in {VDD VSS} || ![dict exists $pin_edges $pin_name]} {
      continue
    }
    set edge [lindex [dict get $pin_edges $pin_name] 0]
    regexp {DIRECTION (\S+) ;} $body -> direction
    set statements {}
    foreach {line keyword value layer} [regexp -all -inline {(ANTENNA\w+) ([0-9.eE+-]+) LAYER (\S+) ;} $body] {
      dict lappend statements $keyword [list $layer $value]
    }
    if {$direction eq "INPUT"} {
      dict incr counts "$edge inputs"
      set missing [lmap keyword {ANTENNAGATEAREA ANTENNAMAXAREACAR ANTENNAMAXCUTCAR} {
        expr {[dict exists $statements $keyword] ? [continue] : $keyword}
      }]
      if {[llength $missing] || ![string match "*ANTENNAMODEL OXIDE1 ;*" $body]} {
        lappend bare_inputs "$pin_name ([join [concat $missing [expr {[string match "*OXIDE1*" $body] ? {} : {ANTENNAMODEL}}]] {, }])"
        continue
      }
      if {[dict exists $statements ANTENNADIFFAREA]} {
        dict incr counts "$edge inputs with diffusion"
      }
      foreach keyword {ANTENNAMAXAREACAR ANTENNAMAXSIDEAREACAR ANTENNAMAXCUTCAR} {
        if {![dict exists $statements $keyword]} {
          continue
        }
        foreach item [dict get $statements $keyword] {
          lassign $item layer value
          set key [list $edge $keyword $layer]
          if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $value $pin_name]
          }
        }
      }
    } elseif {$direction eq "OUTPUT"} {
      dict incr counts "$edge outputs"
      if {![dict exists $statements ANTENNADIFFAREA]} {
        lappend bare_outputs $pin_name
      }
    }
  }
  if {[llength $bare_inputs]} {
    fail $lef "inputs without antenna data ([llength $bare_inputs]): [summary $bare_inputs]"
  }
  if {[llength $bare_outputs]} {
    fail $lef "outputs without ANTENNADIFFAREA ([llength $bare_outputs]): [summary $bare_outputs]"
  }
  set inputs [tcl::mathop::+ 0 {*}[lmap {key count} $counts {expr {[string match "* inputs" $key] ? $count : 0}}]]
  set outputs [tcl::mathop::+ 0 {*}[lmap {key count} $counts {expr {[string match "* outputs" $key] ? $count : 0}}]]
  if {$inputs == 0 || $outputs == 0} {
    fail $lef "holds $inputs input and $outputs output pins with a direction"
  }
  if {![llength $failures]} {
    puts "$lef: antenna data on every pin, gate area and ANTENNAMAXAREACAR and ANTENNAMAXCUTCAR on $inputs inputs,\
      ANTENNADIFFAREA on $outputs outputs"
    foreach key [lsort [dict keys $worst]] {
      lassign $key edge keyword layer
      lassign [dict get $worst $key] value pin_name
      puts [format "%s: antenna %-5s %-21s %-7s %9.3f  %s" $lef $edge $keyword $layer $value $pin_name]
    }
    foreach edge {west east north south} {
      set count [lmap kind {inputs {inputs with diffusion} outputs} {
        expr {[dict exists $counts "$edge $kind"] ? [dict get $counts "$edge $kind"] : 0}
      }]
      if {[lindex $count 0] + [lindex $count 2]} {
        puts "$lef: antenna $edge [lindex $count 0] inputs ([lindex $count 1] with a diffusion area),\
          [lindex $count 2] outputs"
      }
    }
  }

  # every pin once, on the edge and in the place along it that the abstract gives
  if {[present $pin_order]} {
    set listed {}
    set twice {}
    set by_edge {}
    foreach row [table_rows $pin_order $pin_order_header] {
      lassign $row edge order port
      if {![string is integer -strict $order]} {
        fail $pin_order "order '$order' of $port is not a number"
        continue
      }
      if {[dict exists $listed $port]} {
        lappend twice $port
        continue
      }
      dict set listed $port $edge
      dict lappend by_edge $edge [list $order $port]
    }
    set absent [lmap port [dict keys $pin_edges] {expr {[dict exists $listed $port] ? [continue] : $port}}]
    set unknown [lmap port [dict keys $listed] {expr {[dict exists $pin_edges $port] ? [continue] : $port}}]
    set moved [lmap port [dict keys $listed] {
      expr {[dict exists $pin_edges $port] && [lindex [dict get $pin_edges $port] 0] ne [dict get $listed $port] \
        ? $port : [continue]}
    }]
    foreach {items message} [list $twice "listed twice" $absent "of the abstract missing" \
        $unknown "that the abstract lacks" $moved "on another edge than in the abstract"] {
      if {[llength $items]} {
        fail $pin_order "ports $message ([llength $items]): [summary $items]"
      }
    }
    set counts {}
    foreach edge [dict keys $by_edge] {
      set places {}
      foreach item [lsort -integer -index 0 [dict get $by_edge $edge]] {
        set port [lindex $item 1]
        if {[dict exists $pin_edges $port]} {
          lappend places [list $port [lindex [dict get $pin_edges $port] 1]]
        }
      }
      if {$places ne [lsort -integer -index 1 $places]} {
        fail $pin_order "order along the $edge edge differs from the abstract"
      }
      lappend counts "$edge [llength [dict get $by_edge $edge]]"
    }
    if {![llength $failures]} {
      puts "$pin_order: [dict size $listed] ports once each, in the abstract's order ([join $counts {, }])"
    }
  }
  stop_on_failures
  exit
}

# timing models: ports and arcs at each corner, then clock to output on a probe that
# instantiates the block
if {$view eq "read_models"} {
  set func_sdc ${design}_func.sdc
  puts "views: [lmap corner $corners {format %s_%s.lib $design [corner_name $corner]}] $func_sdc"
  set signal_pins {}
  if {[present $lef] && [catch {read_lef $tech_lef; read_lef $handoff_dir/$lef} message]} {
    fail $lef "does not read, so the model ports are not compared: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] ne "NULL"} {
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$term getName]
      }
    }
  }
  set constant_ports {}
  set output_load ""
  if {[present $func_sdc]} {
    set text [file_text $handoff_dir/$func_sdc]
    set constant_ports [lmap {match port} \
      [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{?([^\}\]]+)} $text] {set port}]
    if {![regexp {set_load -pin_load (\S+) \[get_ports \{m_axis_tdata\[0\]\}\]} $text -> output_load]} {
      fail $func_sdc "sets no load on m_axis_tdata\[0\]"
    }
  }

  define_corners {*}$corners
  set models {}
  foreach corner $corners {
    set name [corner_name $corner]
    set model ${design}_$name.lib
    if {![present $model]} {
      continue
    }
    if {[catch {read_liberty -corner $corner $handoff_dir/$model} message]} {
      fail $model "does not read: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${design}_$name/$design]
    if {[llength $cell] == 0} {
      fail $model "holds no cell $design in library ${design}_$name"
      continue
    }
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
      if {[$port is_bus]} {
        continue
      }
      set port_name [$port name]
      lappend ports $port_name
      if {$port_name in $clocks || $port_name in $constant_ports} {
        continue
      }
      set roles [expr {[dict exists $arcs $port_name] ? [dict get $arcs $port_name] : {}}]
      set needed [expr {[get_property $port direction] eq "output" ? "Reg Clk to Q" : "setup"}]
      if {$needed ni $roles} {
        lappend untimed $port_name
      }
    }
    if {[llength $signal_pins] && [lsort $ports] ne [lsort $signal_pins]} {
      fail $model "has [llength $ports] ports, the abstract [llength $signal_pins] signal pins"
    }
    if {[llength $untimed]} {
      fail $model "ports without a clock arc ([llength $untimed]): [summary $untimed]"
    }
    lappend models $corner
    puts "$model: cell $design, [llength $ports] ports, clocks [join [lsort -unique $clocks] {, }],\
      [llength [dict keys $arcs]] ports with arcs"
  }
  stop_on_failures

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
    puts [format "%s_%s.lib: m_axis_tdata\[0\] %.3f ns after core_clk at %s pF" $design [corner_name $corner] \
      [dict get $delays $corner] $output_load]
  }
  if {[dict get $delays fast] >= [dict get $delays slow]} {
    fail ${design}_[corner_name fast].lib "clock to output is not below that of the slow model"
  }
  stop_on_failures
  exit
}

# shift-mode models: ports of the abstract at each corner, setup and hold at scan_en to both clocks,
# setup at every scan input and clock to output at every scan output, each to its chain's clock
if {$view eq "read_shift_models"} {
  set names [lmap corner $corners {format shift_%s [corner_name $corner]}]
  puts "views: [lmap name $names {format %s_%s.lib $design $name}]"
  set signal_pins {}
  if {[present $lef] && [catch {read_lef $tech_lef; read_lef $handoff_dir/$lef} message]} {
    fail $lef "does not read, so the model ports are not compared: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] ne "NULL"} {
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$term getName]
      }
    }
  }

  set needed {}
  foreach clock {core_clk ring_clk} {
    dict lappend needed scan_en "setup $clock" "hold $clock"
  }
  for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    dict lappend needed "scan_in\[$chain\]" "setup $clock"
    dict lappend needed "scan_out\[$chain\]" "Reg Clk to Q $clock"
  }

  define_corners {*}$corners
  foreach corner $corners name $names {
    set model ${design}_$name.lib
    if {![present $model]} {
      continue
    }
    if {[catch {read_liberty -corner $corner $handoff_dir/$model} message]} {
      fail $model "does not read: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${design}_$name/$design]
    if {[llength $cell] == 0} {
      fail $model "holds no cell $design in library ${design}_$name"
      continue
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from ne "NULL"} {
        dict lappend arcs [[$arc_set to] name] "[$arc_set role] [$from name]"
      }
    }
    set ports [lmap port [get_lib_pins ${design}_$name/$design/*] {expr {[$port is_bus] ? [continue] : [$port name]}}]
    if {[llength $signal_pins] && [lsort $ports] ne [lsort $signal_pins]} {
      fail $model "has [llength $ports] ports, the abstract [llength $signal_pins] signal pins"
    }
    set absent {}
    dict for {port checks} $needed {
      foreach check $checks {
        if {![dict exists $arcs $port] || $check ni [dict get $arcs $port]} {
          lappend absent "$port $check"
        }
      }
    }
    if {[llength $absent]} {
      fail $model "arcs missing ([llength $absent]): [summary $absent]"
      continue
    }
    puts "$model: cell $design, [llength $ports] ports, scan_en with setup and hold to core_clk and ring_clk,\
      [expr {$ring_chain + 1}] scan inputs and outputs timed to their chain's clock"
  }
  stop_on_failures
  exit
}

# netlist: linked to the kit's cells and the SRAM, with the ports of the abstract and of the
# pin order, and every scan flop in one chain
if {$view eq "read_netlist"} {
  set scan_chains ${design}_scan_chains.tsv
  puts "views: $design.v $scan_chains"
  if {![present $design.v]} {
    stop_on_failures
  }
  link_netlist slow
  set block [ord::get_db_block]
  set ports [lmap port [get_ports *] {get_full_name $port}]

  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  foreach master [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      fail $design.v "[dict get $masters $master] instances of $master, which has no Liberty cell"
    }
  }
  set macros [expr {[dict exists $masters $macro_master] ? [dict get $masters $macro_master] : 0}]
  if {$macros != 2 * $buffer_pairs + 1} {
    fail $design.v "$macros instances of $macro_master, not [expr {2 * $buffer_pairs + 1}]"
  }
  puts "$design.v: linked, [llength $ports] ports, [llength [$block getInsts]] instances of [dict size $masters]\
    cells, $macros $macro_master"

  if {[present $lef]} {
    set pins [regexp -all -inline -line {^  PIN (\S+)} [file_text $handoff_dir/$lef]]
    set pins [lmap {match pin} $pins {expr {$pin in {VDD VSS} ? [continue] : $pin}}]
    if {[lsort $ports] ne [lsort $pins]} {
      fail $lef "has [llength $pins] signal pins, the netlist [llength $ports] ports"
    }
  }

  if {[present $pin_order]} {
    set listed [lmap row [table_rows $pin_order $pin_order_header] {lindex $row 2}]
    if {[lsort $listed] ne [lsort $ports]} {
      fail $pin_order "lists [llength $listed] ports, [llength [lsort -unique $listed]] of them once, the netlist has\
        [llength $ports]"
    }
  }

  # scan chains: each of the nine chains numbered from 1, every scan flop of the netlist once
  if {[present $scan_chains]} {
    set scan_pattern [regsub {_\d+$} $scan_flop {}]_*
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match $scan_pattern [[$inst getMaster] getName]]} {
        dict set flops [string map {\\ ""} [$inst getName]] 0
      }
    }
    set positions {}
    set strangers {}
    set twice {}
    foreach row [table_rows $scan_chains {chain position flop}] {
      lassign $row chain position flop
      if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
        fail $scan_chains "chain '$chain' or position '$position' of $flop is not a number"
        continue
      }
      dict lappend positions $chain $position
      if {![dict exists $flops $flop]} {
        lappend strangers $flop
      } elseif {[dict get $flops $flop]} {
        lappend twice $flop
      } else {
        dict set flops $flop 1
      }
    }
    set lengths {}
    dict for {chain listed} $positions {
      set length [llength $listed]
      set counted {}
      for {set position 1} {$position <= $length} {incr position} {
        lappend counted $position
      }
      if {$listed ne $counted} {
        fail $scan_chains "chain $chain does not run from position 1 to $length in steps of one"
      }
      lappend lengths $length
    }
    set expected $ring_chain
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      lappend expected $chain
    }
    set expected [lsort -integer -unique $expected]
    if {[lsort -integer [dict keys $positions]] ne $expected} {
      fail $scan_chains "holds the chains {[lsort -integer [dict keys $positions]]}, not {$expected}"
    }
    # spare flops stand on no chain
    set spares [lmap {flop seen} $flops {expr {[string match $spare_prefix* $flop] && !$seen ? $flop : [continue]}}]
    set unchained [lmap {flop seen} $flops {expr {$seen || [string match $spare_prefix* $flop] ? [continue] : $flop}}]
    foreach {items message} [list $strangers "that are not scan flops of the netlist" $twice "listed twice" \
        $unchained "of the netlist missing"] {
      if {[llength $items]} {
        fail $scan_chains "flops $message ([llength $items]): [summary $items]"
      }
    }
    if {[llength $lengths]} {
      puts "$scan_chains: [dict size $positions] chains of [tcl::mathfunc::min {*}$lengths] to\
        [tcl::mathfunc::max {*}$lengths] flops, [dict size $flops] scan flops in the netlist, [llength $spares] of them\
        spares on no chain"
    }
  }
  stop_on_failures
  exit
}

# constraints of one mode and grade, read against the netlist: every name that they use is found,
# and the core period (in func) or the one-period bounds of the crossings and resets (in shift)
# are the grade's
if {[regexp {^read_((f180_)?(func|shift))$} $view -> name grade mode]} {
  set constraints ${design}_$name.sdc
  puts "views: $constraints"
  if {![present $constraints] || ![present $design.v]} {
    stop_on_failures
  }
  set period [grade_period $grade]
  set text [file_text $handoff_dir/$constraints]
  if {$mode eq "func"} {
    set found [regexp -all -inline -line {^create_clock -name core_clk -period (\S+)} $text]
  } else {
    set found [regexp -all -inline -line {^set_max_delay .* (\S+)$} [string map [list "\\\n" " "] $text]]
  }
  set values [lsort -unique -real [lmap {match value} $found {set value}]]
  if {[llength $values] != 1 || abs([lindex $values 0] - $period) > 0.0005} {
    fail $constraints "gives [expr {$mode eq "func" ? "core_clk periods" : "one-period bounds"}] of\
      [expr {[llength $values] ? [join $values {, }] : "none"}] ns where the grade has $period ns"
  }
  link_netlist slow
  sta::redirect_string_begin
  set read_failed [catch {read_sdc $handoff_dir/$constraints} message]
  set read_text [sta::redirect_string_end]
  if {$read_failed} {
    fail $constraints "does not read: $message"
  }
  set warnings [regexp -all -inline -line {(?i)^\[?warning.*$} $read_text]
  if {[llength $warnings]} {
    fail $constraints "warnings on reading ([llength $warnings]), the first: [lindex $warnings 0]"
  }

  set references {}
  set missing {}
  foreach {match kind names} [regexp -all -inline {get_(pins|ports|cells|nets|clocks) \{([^\}]*)\}} \
      [file_text $handoff_dir/$constraints]] {
    foreach name $names {
      if {[dict exists $references $kind $name]} {
        continue
      }
      dict set references $kind $name 1
      if {[llength [get_$kind -quiet $name]] == 0} {
        lappend missing "$kind $name"
      }
    }
  }
  if {[llength $missing]} {
    fail $constraints "objects that the netlist lacks ([llength $missing]): [summary $missing]"
  }
  set counts [lmap kind [lsort [dict keys $references]] {format "%d %s" [dict size [dict get $references $kind]] $kind}]
  stop_on_failures
  puts "$constraints: read against $design.v, [join $counts {, }], every name found, [expr {$mode eq "func" ? "core_clk period" : "one-period bounds"}] $period ns"
  exit
}

# parasitics of each corner, read against the netlist: one net for each net of the netlist, every
# driver annotated, and the capacitance units in the ratio of the corners' scales
if {$view eq "read_parasitics"} {
  puts "views: [lmap corner $corners {format %s_%s.spef $design $corner}]"
  if {![present $design.v]} {
    stop_on_failures
  }
  link_netlist $corners
  set nets [llength [[ord::get_db_block] getNets]]
  set units {}
  foreach corner $corners {
    set parasitics ${design}_$corner.spef
    if {![present $parasitics]} {
      continue
    }
    set text [file_text $handoff_dir/$parasitics]
    if {![regexp -line {^\*C_UNIT (\S+) PF$} $text -> unit]} {
      fail $parasitics "has no capacitance unit in PF"
      continue
    }
    set count 0
    set index 0
    while {[set index [string first "\n*D_NET " $text $index]] >= 0} {
      incr count
      incr index
    }
    unset text
    if {$count != $nets} {
      fail $parasitics "holds $count nets, the netlist $nets"
    }

    sta::redirect_string_begin
    set read_failed [catch {read_spef -name $corner -corner $corner $handoff_dir/$parasitics} message]
    if {!$read_failed} {
      report_parasitic_annotation -name $corner -report_unannotated
    }
    set read_text [sta::redirect_string_end]
    if {$read_failed} {
      fail $parasitics "does not read: $message"
      continue
    }
    set warnings [regexp -all -inline -line {(?i)^\[?warning.*$} $read_text]
    if {[llength $warnings]} {
      fail $parasitics "warnings on reading ([llength $warnings]), the first: [lindex $warnings 0]"
    }
    # the outputs of spare cells drive no net, so they alone may stand unannotated
    set unannotated [regexp -inline {Found (\d+) unannotated drivers} $read_text]
    set partial [regexp -inline {Found (\d+) partially unannotated drivers} $read_text]
    set listed [regexp -all -inline -line {^ (\S+)$} $read_text]
    set spares [lmap {line pin} $listed { expr {[string match $spare_prefix* $pin] ? $pin : [continue]} }]
    set others [lmap {line pin} $listed { expr {[string match $spare_prefix* $pin] ? [continue] : $pin} }]
    if {[llength $unannotated] != 2 || [llength $partial] != 2 || [lindex $partial 1] > 0
        || [lindex $unannotated 1] != [llength $spares] || [llength $others]} {
      fail $parasitics "leaves drivers without parasitics: [lindex $unannotated 0], [lindex $partial 0],\
        [llength $others] not of spare cells: [summary $others]"
    } else {
      puts "$parasitics: every driver annotated but the [llength $spares] unconnected spare outputs"
    }
    dict set units $corner $unit
    puts "$parasitics: $count nets, the netlist $nets, capacitance unit $unit pF"
  }
  # a file of another corner shows in the ratio of its unit to that of the first corner read
  set reference [lindex [dict keys $units] 0]
  foreach corner [lrange [dict keys $units] 1 end] {
    set ratio [expr {[dict get $units $corner] / [dict get $units $reference]}]
    set expected [expr {[dict get $corner_capacitance $corner] / [dict get $corner_capacitance $reference]}]
    if {abs($ratio - $expected) > 1e-6} {
      fail ${design}_$corner.spef [format "capacitance is %.4g times that of %s, not %.4g as for the %s corner" \
        $ratio ${design}_$reference.spef $expected $corner]
    }
  }
  stop_on_failures
  exit
}

error "HANDOFF_VIEW must be abstract, func, shift, timing, shift_timing, pin_order or read_ with abstract, models,\
  shift_models, netlist, func, shift or parasitics"
