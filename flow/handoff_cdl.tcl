source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)

# the kit's netlists of the standard cells and of the SRAM
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_netlists [list $kit_ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $kit_ref/sg13g2_sram/cdl/$macro_master.cdl]

# subcircuits of the kit without a device
set empty_masters {}
foreach netlist $kit_netlists {
  set stream [open $netlist r]
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> name]} {
      dict set empty_masters $name 1
    } elseif {[regexp -nocase {^\.ends} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s*[A-Za-z]} $line]} {
      dict set empty_masters $name 0
    }
  }
  close $stream
}

# The writer counts the decap cells among the fillers, since their LEF class is CORE SPACER, but
# they hold devices. Every instance is written, and only those of empty subcircuits are dropped.
read_db $build_dir/11_final.odb
set work $handoff_dir/work/cdl
file mkdir $work
write_cdl -include_fillers -masters $kit_netlists $work/$design.cdl

# an instance card with its continuation lines, left out where its subcircuit is empty
proc put_card {out lines} {
  global empty_masters dropped kept
  if {[llength $lines] == 0} {
    return
  }
  if {[string match X* [lindex $lines 0]]} {
    regexp {(\S+)\s*$} [lindex $lines end] -> master
    if {[dict exists $empty_masters $master] && [dict get $empty_masters $master]} {
      dict incr dropped $master
      return
    }
    incr kept
  }
  puts $out [join $lines \n]
}

# The kit's netlists are named by .INCLUDE in place of the writer's header. Their paths are
# quoted, because the LVS deck's reader ends a bare path at the first '-'.
set in [open $work/$design.cdl r]
set out [open $handoff_dir/$design.cdl w]
puts $out "* $design"
foreach netlist $kit_netlists {
  puts $out ".INCLUDE \"$netlist\""
}
puts $out ""
while {[gets $in line] >= 0} {
  if {[string trim $line] ne "" && ![regexp {^\*[^.]} $line]} {
    break
  }
}
set dropped {}
set kept 0
set card [list $line]
while {[gets $in line] >= 0} {
  if {[string index $line 0] eq "+"} {
    lappend card $line
    continue
  }
  put_card $out $card
  set card [list $line]
}
put_card $out $card
close $in
close $out

set fill_count [tcl::mathop::+ 0 {*}[dict values $dropped]]
puts "$design.cdl: $kept instances, $fill_count without devices left out ([join [lsort [dict keys $dropped]] {, }])"
