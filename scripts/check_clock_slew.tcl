set def_file $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lib_dir $::env(CHECK_MACRO_LIB_DIR)

if {$corner eq "slow"} {
  set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $macro_lib_dir/${macro_master}_slow_1p08V_125C.lib]
} elseif {$corner eq "typ"} {
  set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $macro_lib_dir/${macro_master}_typ_1p20V_25C.lib]
} elseif {$corner eq "fast"} {
  set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $macro_lib_dir/${macro_master}_fast_1p32V_m55C.lib]
} else {
  puts "FAIL: unknown corner $corner"
  exit 1
}
foreach library $libraries {
  if {![file exists $library]} {
    puts "FAIL: $corner $mode: $library does not exist"
    exit 1
  }
  read_liberty $library
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/${macro_master}.lef
read_def $def_file

# parasitics extracted from the final layout by the sign-off run
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" || ![file exists $spef]} {
  puts "FAIL: $corner $mode: no extracted parasitics of the $corner corner"
  exit 1
}
read_spef $spef
set source "extracted ($spef)"

# Record every clock-path limit while the mode's SDC is read, so that the value is the one the
# SDC computes, whatever variables it uses.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    set names {}
    foreach object [join [lrange $values 1 end]] {
      if {[string match *_p_Clock $object]} {
        lappend names [get_full_name $object]
      } else {
        lappend names {*}[lmap clock [get_clocks $object] { get_full_name $clock }]
      }
    }
    lappend clock_limits [list [lindex $values 0] $names]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
if {![llength $clock_limits]} {
  puts "FAIL: $corner $mode: $sdc_file sets no clock-path slew limit"
  exit 1
}

# limit of each clock, the tightest where several apply
set limit_of [dict create]
foreach clock [all_clocks] {
  dict set limit_of [get_full_name $clock] {}
}
foreach entry $clock_limits {
  lassign $entry value objects
  foreach clock $objects {
    set old [dict get $limit_of $clock]
    dict set limit_of $clock [expr {$old eq "" ? $value : min($old, $value)}]
  }
}

# every pin in a clock network: the ports, buffers, gates and clock pins of registers and macros
set pins [get_pins *]
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  lappend pins [$ports next]
}
$ports finish

set checked 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set limit ""
  foreach clock [lmap object [get_property $pin clocks] { get_full_name $object }] {
    if {[dict exists $limit_of $clock] && [dict get $limit_of $clock] ne ""} {
      set value [dict get $limit_of $clock]
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  if {$limit eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.4f ns against %.3f ns" [get_full_name $pin] $slew $limit]
  }
}

puts [format "%s %s: %d clock-tree pins, worst slew %.4f ns at %s, %d over the limit, %s" \
  $corner $mode $checked $worst $worst_pin [llength $over] $source]
foreach line [lrange $over 0 19] {
  puts "FAIL: $line"
}
if {$checked == 0} {
  puts "FAIL: $corner $mode: no clock-tree pin found under a clock-path limit"
  exit 1
}
if {[llength $over]} {
  exit 1
}
