source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set kind $::env(TRIAL_KIND)
set trial_outline $outline
set trial_corner $::env(TRIAL_CORNER)
set trial_period $::env(TRIAL_PERIOD)
set probe $::env(TRIAL_PROBE)
set top_spef $::env(TRIAL_TOP_SPEF)
set run_dir $::env(TRIAL_RUN_DIR)
set instance block
set top ec_engine_probe
file mkdir $run_dir

proc file_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# libraries of the corner: the kit's cells for the top ports' drive, then the block flat or its model
read_liberty $platform/lib/[dict get $stdcell_libs $trial_corner]
if {$kind eq "flat"} {
  read_liberty [dict get $macro_libs $trial_corner]
  read_verilog $handoff_dir/$design.v
} else {
  regexp {^sg13g2_stdcell_(.*)\.lib$} [dict get $stdcell_libs $trial_corner] -> corner_name
  read_liberty $handoff_dir/${design}_$corner_name.lib
}
read_verilog $probe
link_design $top

# parasitics: the block's own below its instance, then the top nets
if {$kind eq "flat"} {
  read_spef -path $instance $handoff_dir/${design}_$trial_corner.spef
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
report_parasitic_annotation

# port budgets of the hand-off func constraints, each with its clock, by port
set sdc_file $::env(TRIAL_SDC)
set sdc_text [string map [list "\\\n" " "] [file_text $sdc_file]]
if {![regexp -line {^create_clock -name core_clk -period (\S+)} $sdc_text -> sdc_period]
    || abs($sdc_period - $trial_period) > 0.0005} {
  error "$sdc_file does not give core_clk the period $trial_period ns"
}
set constants [lmap {match port} \
  [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{?([^\}\]]+)} $sdc_text] {set port}]
set trial_budgets [dict create]
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(max|min) .*-reference_pin .* \[get_ports \{([^\}]+)\}\]$}
foreach {match direction value clock bound port} [regexp -all -inline -line $pattern $sdc_text] {
  if {$port in $constants} {
    continue
  }
  dict set trial_budgets $port direction $direction
  dict set trial_budgets $port clock $clock
  dict set trial_budgets $port $bound $value
}
if {[dict size $trial_budgets] == 0} {
  error "$sdc_file gives no port budget against a reference pin"
}
dict for {port budget} $trial_budgets {
  if {![dict exists $budget max] || ![dict exists $budget min]} {
    error "$sdc_file gives $port no -max and -min budget"
  }
}

# the block's clock pin in this run: the model's own pin, or in the flat netlist a load of the
# block's clock net, which it reaches through a few ohms of port wire
set trial_references [dict create]
foreach clock {core_clk ring_clk} {
  if {$kind eq "model"} {
    set pin [get_pins $instance/$clock]
  } else {
    set loads [get_pins -of_objects [get_nets $instance/$clock] -filter "direction == input && is_hierarchical == false"]
    set pin [get_pins [lindex [lsort [lmap load $loads {get_full_name $load}]] 0]]
  }
  dict set trial_references $clock $pin
  puts "reference of $clock: [get_full_name $pin]"
}
read_sdc constraints/trial.sdc

# the hand-off constraints' drive and load must be those of trial.sdc
set drives [regexp -all -inline -line {^set_driving_cell (.*) \[get_ports \{[^\}]+\}\]$} $sdc_text]
set drives [lsort -unique [lmap {match options} $drives {set options}]]
set loads [regexp -all -inline -line {^set_load (.*) \[get_ports \{[^\}]+\}\]$} $sdc_text]
set loads [lsort -unique [lmap {match options} $loads {set options}]]
set expected_drive "-lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000"
if {$drives ne [list $expected_drive] || $loads ne [list "-pin_load 0.0200"]} {
  error "$sdc_file drives its ports with {$drives} and loads them with {$loads}, not as trial.sdc"
}

# edge of each port from the pin order, and the six groups of the table
set groups [dict create]
foreach line [lrange [split [string trim [file_text $handoff_dir/${design}_pin_order.tsv]] \n] 1 end] {
  lassign [split $line \t] edge order port
  if {![dict exists $trial_budgets $port]} {
    continue
  }
  set direction [dict get $trial_budgets $port direction]
  set clock [dict get $trial_budgets $port clock]
  switch -- "$edge $direction $clock" {
    "west input core_clk" {set group west_inputs}
    "west output core_clk" {set group west_output}
    "east output core_clk" {set group east_outputs}
    "east input core_clk" {set group east_input}
    "north input core_clk" - "north output core_clk" {set group north_scan}
    "north input ring_clk" - "north output ring_clk" {set group north_ring}
    default {error "port $port ($edge, $direction, $clock) fits no group of the trial"}
  }
  dict lappend groups $group [get_ports $port]
}
if {[llength [concat {*}[dict values $groups]]] != [dict size $trial_budgets]} {
  error "the pin order lacks ports that have budgets"
}

# worst slack and failing ports of each group, setup and hold
proc group_slacks {} {
  global groups
  set results [dict create]
  dict for {group ports} $groups {
    foreach {check property} {setup slack_max hold slack_min} {
      set worst 1e30
      set failing 0
      foreach port $ports {
        set slack [get_property $port $property]
        if {$slack < $worst} {
          set worst $slack
        }
        if {$slack < 0.0} {
          incr failing
        }
      }
      dict set results $group $check [list $worst $failing [llength $ports]]
    }
  }
  return $results
}

# the reference arrivals and one path of each kind, to show where the budgets count from
set report {}
foreach clock {core_clk ring_clk} {
  with_output_to_variable text [list report_arrival -digits 4 [dict get $trial_references $clock]]
  append report $text
}
foreach {group check} {west_inputs max east_outputs max east_input min west_output min} {
  set ports [dict get $groups $group]
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $side $ports -path_delay $check -format full_clock_expanded -digits 4]
  append report $text
}
set stream [open $run_dir/paths.rpt w]
puts $stream $report
close $stream
set derated [group_slacks]

# The same with the block's own derate at 1.0: its cells and wires in the flat run, the model's
# arcs in the model run. The difference shows how much of the derate each run carries.
if {$kind eq "flat"} {
  set block_cells [get_cells $instance/*]
  set block_nets [get_nets $instance/*]
  set_timing_derate -early 1.0 -net_delay $block_nets
  set_timing_derate -late 1.0 -net_delay $block_nets
} else {
  set block_cells [get_cells $instance]
}
set_timing_derate -early 1.0 -cell_delay $block_cells
set_timing_derate -late 1.0 -cell_delay $block_cells
set underated [group_slacks]

proc slack_text {value} {
  if {$value >= 1e29} {
    return none
  }
  return [format %.3f $value]
}

set stream [open $run_dir/slack.tsv w]
puts $stream [join {edge check ports worst_ns failing underated_ns} \t]
dict for {group checks} $derated {
  dict for {check values} $checks {
    lassign $values worst failing count
    set underated_worst [lindex [dict get $underated $group $check] 0]
    puts $stream [join [list $group $check $count [slack_text $worst] $failing [slack_text $underated_worst]] \t]
  }
}
close $stream
puts "trial $kind $trial_corner $trial_period: [dict size $trial_budgets] ports timed"
