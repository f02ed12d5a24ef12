set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(CHECK_MODE)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design ec_engine

sta::redirect_string_begin
set read_failed [catch {read_sdc constraints/$mode.sdc} message]
set read_text [sta::redirect_string_end]
puts $read_text
if {$read_failed} {
  puts "FAIL $mode: read_sdc stopped: $message"
  exit 1
}
if {[regexp -line {^Warning.*(not found|no match|matches nothing).*$} $read_text line]} {
  puts "FAIL $mode: $line"
  exit 1
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
if {[string length [string trim $setup_text]]} {
  puts $setup_text
  puts "FAIL $mode: check_setup"
  exit 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "PASS $mode: all endpoints constrained, all names found"
