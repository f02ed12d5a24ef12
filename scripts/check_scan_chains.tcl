source flow/settings.tcl
set odb_file $::env(CHECK_ODB)
set out_dir $::env(CHECK_DIR)
set chain_count 9
set ring_chain 8
set first_stage {\.stage1_q(\$|\\?\[|$)}

read_db $odb_file
set block [ord::get_db_block]
file mkdir $out_dir

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [master_of $driver]
    if {[regexp {gcp} $master]} {
      set net [input_net [$driver getInst] CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [input_net [$driver getInst] A]
    } else {
      return ""
    }
  }
  return ""
}

# walk each chain back from scan_out to scan_in
set failures {}
set lengths [open $out_dir/scan_chains.txt w]
set listing [open $out_dir/scan_chains.rpt w]
puts $listing "chain\tclock\tlength\tinverted\tfirst\tlast"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "chain $chain: scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set inverted 0
  set seen [dict create]
  set broken ""
  while {1} {
    if {[dict exists $seen $net]} {
      set broken "loop at net [$net getName]"
      break
    }
    dict set seen $net 1
    set inputs [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
    if {[llength $inputs]} {
      if {[lindex $inputs 0] ne "scan_in\[$chain\]"} {
        set broken "reaches [lindex $inputs 0]"
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set broken "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [master_of $driver]
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[string match $spare_prefix* [$inst getName]]} {
        set broken "the spare flop [$inst getName] is on the chain"
        break
      }
      if {[[$driver getMTerm] getName] ne "Q"} {
        set broken "[$inst getName] drives the chain from [[$driver getMTerm] getName]"
        break
      }
      lappend flops $inst
      set net [input_net $inst SCD]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
      set inverted [expr {!$inverted}]
      set net [input_net $inst A]
    } else {
      set broken "[$inst getName] ($master) is neither a scan flop nor a buffer"
      break
    }
    if {$net eq "NULL"} {
      set broken "[$inst getName] has an open input"
      break
    }
  }
  if {$broken ne ""} {
    lappend failures "chain $chain broken: $broken"
    continue
  }
  if {![llength $flops]} {
    lappend failures "chain $chain has no flops"
    continue
  }

  # flops were collected from scan_out back to scan_in
  set last [lindex $flops 0]
  set first [lindex $flops end]
  set clocks [lsort -unique [lmap inst $flops { clock_port [input_net $inst CLK] }]]
  set expected [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  if {$clocks ne [list $expected]} {
    lappend failures "chain $chain is clocked by {$clocks}, expected $expected"
  }
  if {[regexp $first_stage [$last getName]]} {
    lappend failures "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  puts $lengths "$chain [llength $flops] $inverted"
  puts $listing [format "%d\t%s\t%d\t%d\t%s\t%s" $chain [join $clocks ,] [llength $flops] $inverted \
    [$first getName] [$last getName]]
}
close $lengths
close $listing

# every scan flop but the spares belongs to exactly one chain
set total [exec awk {{sum += $2} END {print sum + 0}} $out_dir/scan_chains.txt]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match $spare_prefix* [$inst getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops && ![llength $failures]} {
  lappend failures "chains hold $total flops, the design has $scan_flops scan flops"
}

# the hand-off report of the stitch must give the same lengths
set stitch_report [expr {[info exists ::env(STITCH_REPORT)] ? $::env(STITCH_REPORT) : ""}]
if {$stitch_report ne "" && [file exists $stitch_report]} {
  set walked [dict create]
  foreach line [split [string trim [exec cat $out_dir/scan_chains.txt]] \n] {
    dict set walked [lindex $line 0] [lindex $line 1]
  }
  set stream [open $stitch_report r]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain clock length
    if {[dict exists $walked $chain] && [dict get $walked $chain] != $length} {
      lappend failures "chain $chain: the stitch report gives $length flops, the walk finds [dict get $walked $chain]"
    }
  }
  close $stream
}

puts [exec cat $out_dir/scan_chains.rpt]
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "scan chains: $chain_count chains, $total flops, all connected"
