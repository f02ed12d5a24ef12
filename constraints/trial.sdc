# the timing script sets trial_outline, trial_corner, trial_period, trial_budgets and trial_references
foreach name {trial_outline trial_corner trial_period trial_budgets trial_references} {
  if {![info exists $name]} {
    error "trial.sdc needs $name from the trial's timing script"
  }
}

# mean register clock arrival in ns, from Integration of ec_engine, sections Clocks and Clocks of
# the derivative
set trial_mean_arrival {
  r15 {slow {core_clk 1.880 ring_clk 0.629} fast {core_clk 0.765 ring_clk 0.258}}
  r12 {slow {core_clk 1.809 ring_clk 0.617} fast {core_clk 0.750 ring_clk 0.256}}
}

# clocks
create_clock -name core_clk -period $trial_period [get_ports core_clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# margins and on-chip variation
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load at every top port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0.0 -input_transition_fall 0.0 [all_inputs]
set_load -pin_load 0.020 [all_outputs]

# Port budgets count from the edge of the neighbour's register, which is clocked at the block's
# clock pin plus the block's mean register arrival. An input arrives its budget after that edge,
# and an output is required its budget before the next edge and is held until that edge.
set trial_means [dict get $trial_mean_arrival $trial_outline $trial_corner]
dict for {port budget} $trial_budgets {
  set clock [dict get $budget clock]
  set mean [dict get $trial_means $clock]
  set reference [dict get $trial_references $clock]
  set late [dict get $budget max]
  set early [dict get $budget min]
  if {[dict get $budget direction] eq "input"} {
    set_input_delay [expr {$late + $mean}] -max -clock $clock -reference_pin $reference [get_ports $port]
    set_input_delay [expr {$early + $mean}] -min -clock $clock -reference_pin $reference [get_ports $port]
  } else {
    set_output_delay [expr {$late - $mean}] -max -clock $clock -reference_pin $reference [get_ports $port]
    set_output_delay [expr {$early - $mean}] -min -clock $clock -reference_pin $reference [get_ports $port]
  }
}

# resets
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
# Both resets are released through synchronizers in the block, so each is bounded by one core
# period to every pin and has no hold check, as in the block's constraints.
set_max_delay $trial_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between core_clk and ring_clk
# The block's handshake channels hold their payload while the request is high, so each crossing
# gets one core period and no hold check, as in the block's constraints.
set_max_delay $trial_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $trial_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
