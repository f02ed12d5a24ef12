# func.sdc, shift.sdc and flow.sdc set sdc_mode (flow has the func clocks, scan_en and test_mode free)
if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
  error "read func.sdc, shift.sdc or flow.sdc, which set sdc_mode"
}

# core period of the grade: 6.451 ns (155 MHz) unless CORE_PERIOD gives another, such as 5.555 (180 MHz)
if {[info exists ::CORE_PERIOD]} {
  set grade_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set grade_period $::env(CORE_PERIOD)
} else {
  set grade_period 6.451
}

# core clock
if {$sdc_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period $grade_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ring clock
if {$sdc_mode eq "shift"} {
  set ring_period 40.0
} else {
  set ring_period 20.0
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# clock-tree slew, every pin of both trees in both modes
# The limit also bounds the macro clock pins, whose hold budget allows 0.2 ns.
set_max_transition -clock_path 0.14 [get_clocks {core_clk ring_clk}]

# data transitions, about 13.5% of the 180 MHz period
set_max_transition 0.75 [current_design]

# margins and on-chip variation
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode pins
if {$sdc_mode eq "func"} {
  # functional mode holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode keeps the reset synchronizers and the macros in circuit
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # shift mode selects the scan inputs of every flop
  set_case_analysis 1 [get_ports scan_en]
  # shift mode bypasses the reset synchronizers and disables the macros
  set_case_analysis 1 [get_ports test_mode]
}

# drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

# port budgets in ns, 10 ns for every port in shift
if {$sdc_mode eq "shift"} {
  set west_budget 10.0
  set east_budget 10.0
  set core_budget 10.0
  set ring_budget 10.0
} else {
  set west_budget 2.9
  set east_budget 2.6
  set core_budget 2.9
  set ring_budget 10.0
}

# west interface
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_ref -max $west_budget $west_inputs
set_input_delay {*}$core_ref -min 0.0 $west_inputs
set_output_delay {*}$core_ref -max $west_budget [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0.0 [get_ports s_axis_tready]

# east interface
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_ref -max $east_budget $east_outputs
set_output_delay {*}$core_ref -min 0.0 $east_outputs
set_input_delay {*}$core_ref -max $east_budget [get_ports m_axis_tready]
set_input_delay {*}$core_ref -min 0.0 [get_ports m_axis_tready]

# test pins and core scan chains
set core_input_names {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
if {$sdc_mode ne "flow"} {
  lappend core_input_names scan_en test_mode
}
set core_inputs [get_ports $core_input_names]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ref -max $core_budget $core_inputs
set_input_delay {*}$core_ref -min 0.0 $core_inputs
set_output_delay {*}$core_ref -max $core_budget $core_outputs
set_output_delay {*}$core_ref -min 0.0 $core_outputs

# ring interface and ring scan chain
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[8]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[8]}]
set_input_delay {*}$ring_ref -max $ring_budget $ring_inputs
set_input_delay {*}$ring_ref -min 0.0 $ring_inputs
set_output_delay {*}$ring_ref -max $ring_budget $ring_outputs
set_output_delay {*}$ring_ref -min 0.0 $ring_outputs

# resets
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through synchronizers (or reach the flops
# directly in test mode), so each is bounded by one core period to every pin and has no hold check.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the release is synchronized, so no hold relation exists at the reset pins
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# test pins in the flow
if {$sdc_mode eq "flow"} {
  set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode}]
  # Both pins are constant in the func and shift modes and switch only between tester cycles of
  # 40 ns, so the flow bounds their buffer trees by the shift budget instead of a core period.
  set_max_delay 30.0 -from [get_ports {scan_en test_mode}]
  # the tester holds them for whole cycles
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# crossings between core_clk and ring_clk
# The clocks are asynchronous and meet only in handshake channels whose payload is stable while the
# request is high, so each crossing gets one core period of wire and logic and no hold check.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# same bound from the ring side
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the handshake holds the payload, so no hold relation exists between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# same for the other direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
