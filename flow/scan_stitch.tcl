source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/5_slice.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set buffer [find_master sg13g2_buf_1]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sinks_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops and their clock domains
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {core_clk ring_clk}} {
    error "flop [$inst getName] has no clock from core_clk or ring_clk"
  }
  dict set domain_of $inst $source
  lappend flops $inst
}

# A synchronizer's first stage takes its D from the other clock domain or from a constant under an
# asynchronous reset, or is named as one, and feeds one flop of its own domain. It is stitched
# straight into that flop, so that its output still feeds nothing else.
set follower [dict create]
foreach inst $flops {
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$d_net eq "NULL" || $q_net eq "NULL"} {
    continue
  }
  set source [driver_of $d_net]
  set foreign 0
  if {$source ne "NULL"} {
    set source_inst [$source getInst]
    if {[dict exists $domain_of $source_inst] && [dict get $domain_of $source_inst] ne [dict get $domain_of $inst]} {
      set foreign 1
    }
    if {[regexp {^sg13g2_tie} [[$source_inst getMaster] getName]]} {
      set reset_net [[$inst findITerm RESET_B] getNet]
      set reset_driver [driver_of $reset_net]
      if {$reset_driver eq "NULL" || ![regexp {^sg13g2_tie} [[[$reset_driver getInst] getMaster] getName]]} {
        set foreign 1
      }
    }
  }
  if {[regexp $sync_first_stage [$inst getName]]} {
    set foreign 1
  }
  set sinks [sinks_of $q_net]
  if {$foreign && [llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
    set next [[lindex $sinks 0] getInst]
    if {[dict exists $domain_of $next] && [dict get $domain_of $next] eq [dict get $domain_of $inst]} {
      dict set follower $inst $next
    }
  }
}
set followers [dict values $follower]
puts "synchronizer stages kept together: [dict size $follower]"

proc location {inst} {
  global row_height core_bottom
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [expr {int(round(([ord::dbu_to_microns $y] - $core_bottom) / $row_height))}]]
}

# snake through rows from north to south (or back), alternating the direction along each row
proc snake {insts southward} {
  set keyed [lmap inst $insts { list {*}[location $inst] $inst }]
  set rows [lsort -integer -unique [lmap entry $keyed { lindex $entry 1 }]]
  if {$southward} {
    set rows [lreverse $rows]
  }
  set order {}
  set east 1
  foreach row $rows {
    set line [lsearch -all -inline -integer -index 1 $keyed $row]
    set line [lsort -real -index 0 {*}[expr {$east ? {} : {-decreasing}}] $line]
    foreach entry $line {
      lappend order [lindex $entry 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

# a chain runs south through the west half of its stripe and back north through the east half
proc chain_order {insts} {
  set xs [lsort -real [lmap inst $insts { lindex [location $inst] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $insts {
    if {[lindex [location $inst] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  return [concat [snake $west 1] [snake $east 0]]
}

proc with_followers {order} {
  global follower
  set full {}
  foreach inst $order {
    lappend full $inst
    if {[dict exists $follower $inst]} {
      lappend full [dict get $follower $inst]
    }
  }
  return $full
}

# A chain must end on a flop that is known once the resets are released, or scan_out stays
# unknown after reset. Unknowns start at flops without a reset and at the macro outputs, and
# run forward through logic, clock gates included. A flop with a reset is known only while its
# data, reset and clock inputs are, so each flop that takes an unknown passes it on in turn.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [llength [$net getBTerms]]
  }
  return [expr {![regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]}]
}

set unknown_nets [dict create]
set unknown_flops [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  } elseif {[dict exists $domain_of $inst] && ![has_reset $inst]} {
    dict set unknown_flops $inst 1
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL"} {
      lappend pending $q_net
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending[set pending {}] end end]
  if {[dict exists $unknown_nets $net] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set unknown_nets $net 1
  foreach iterm [sinks_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $domain_of $inst]} {
      if {[[$iterm getMTerm] getName] in {SCD SCE} || [dict exists $unknown_flops $inst]} {
        continue
      }
      dict set unknown_flops $inst 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# The analysis above cannot see an enable that stays low, so it finds few known flops in the
# core. The registers of the control outputs, which the four-state reset check holds known after
# reset, count as known too.
foreach pattern $known_outputs {
  foreach port [get_ports $pattern] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [dict exists $domain_of [$driver getInst]] && [has_reset [$driver getInst]]} {
      dict unset unknown_flops [$driver getInst]
    }
  }
}

# the known flop nearest each scan_out pin ends that chain; no synchronizer stage qualifies
proc pin_centre {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_ends {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  lassign [pin_centre "scan_out\[$chain\]"] pin_x pin_y
  set best ""
  foreach inst $flops {
    if {[dict get $domain_of $inst] ne $clock || [dict exists $unknown_flops $inst] || ![has_reset $inst]
        || $inst in $chain_ends || [dict exists $follower $inst] || $inst in $followers
        || [regexp $sync_first_stage [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop with a known state after reset can end chain $chain"
  }
  lappend chain_ends $best
}
puts "flops known after reset: [expr {[llength $flops] - [dict size $unknown_flops]}] of [llength $flops]"

# core flops in stripes of equal count from west to east, ring flops in one chain, each chain
# closed by its end flop
set core_entries {}
set ring_entries {}
foreach inst $flops {
  if {$inst in $followers || $inst in $chain_ends} {
    continue
  }
  if {[dict get $domain_of $inst] eq "core_clk"} {
    lappend core_entries [list [lindex [location $inst] 0] $inst]
  } else {
    lappend ring_entries $inst
  }
}
set core_entries [lmap entry [lsort -real -index 0 $core_entries] { lindex $entry 1 }]
set chains {}
set total [llength $core_entries]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [concat [with_followers [chain_order [lrange $core_entries $first $last]]] [lindex $chain_ends $chain]]
}
lappend chains [concat [with_followers [chain_order $ring_entries]] [lindex $chain_ends $ring_chain]]

# one buffer takes the scan path where a flop output already has the fanout limit
proc scan_net {inst} {
  global block buffer scan_max_fanout
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "[$inst getName].scan_q"]
    [$inst findITerm Q] connect $q_net
  }
  if {[llength [sinks_of $q_net]] + [llength [$q_net getBTerms]] < $scan_max_fanout} {
    return $q_net
  }
  set name [$inst getName]
  set tap [odb::dbInst_create $block $buffer "$name.scan_buffer"]
  set out [odb::dbNet_create $block "$name.scan_out"]
  [$tap findITerm A] connect $q_net
  [$tap findITerm X] connect $out
  lassign [$inst getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $out
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$name.scan"]
    $bterm connect $net
  }
  return $net
}

# stitch: scan_in to the first flop, each flop to the next, the last one to scan_out
set chain_file [open $build_dir/reports/scan_chains.rpt w]
puts $chain_file "chain\tclock\tlength\tfirst\tlast"
set order_file [open $build_dir/scan_order.tsv w]
puts $order_file "chain\tposition\tflop"
set chain 0
foreach order $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    puts $order_file "$chain\t[incr position]\t[string map {\\[ [ \\] ]} [$inst getName]]"
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [scan_net $inst]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    foreach iterm [$tied getITerms] {
      if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    } elseif {[$tied getName] eq [$out_port getName]} {
      # synthesis may share the port's constant with other pins; the net keeps them under a name
      # of its own, so that no netlist reads it as the port
      $tied rename "[string map {[ _ ] {}} [$tied getName]]_constant"
    }
  }
  $out_port connect $previous
  set last [lindex $order end]
  if {$last in [dict keys $follower]} {
    error "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts $chain_file [format "%d\t%s\t%d\t%s\t%s" $chain [dict get $domain_of [lindex $order 0]] [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
  incr chain
}
close $chain_file
close $order_file

global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/6_stitch.odb
