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

# core flops in stripes of equal count from west to east, ring flops in one chain
set core_entries {}
set ring_entries {}
foreach inst $flops {
  if {$inst in $followers} {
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
  lappend chains [with_followers [chain_order [lrange $core_entries $first $last]]]
}
lappend chains [with_followers [chain_order $ring_entries]]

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
