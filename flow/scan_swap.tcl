source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twin of each flop of the netlist
set twins [dict create sg13g2_dfrbpq_1 $scan_flop sg13g2_dfrbpq_2 $scan_flop \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_1]

# a reset pin left open is tied high, since every scan flop has one
proc tie_high_net {} {
  global block tie_net
  if {![info exists tie_net]} {
    set tie [odb::dbInst_create $block [find_master sg13g2_tiehi] scan_reset_tie]
    set tie_net [odb::dbNet_create $block scan_reset_tie]
    [$tie findITerm L_HI] connect $tie_net
  }
  return $tie_net
}

# every flop becomes its scan twin with SCE on scan_en, under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    if {[regexp {^sg13g2_(df|sdf|dl)} $master]} {
      error "no scan twin for [$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set replacement [odb::dbInst_create $block [find_master [dict get $twins $master]] "${name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$replacement findITerm SCE] connect $scan_enable
  set reset [$replacement findITerm RESET_B]
  if {[$reset getNet] eq "NULL"} {
    $reset connect [tie_high_net]
  }
  odb::dbInst_destroy $inst
  $replacement rename $name
  incr swapped
}
puts "scan flops: $swapped"

write_db $build_dir/2_scan.odb
