set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

set_thread_count 8

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# antenna diodes, fill and delay cells are placed by the layout
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_dlygate4sd*}

# every register stays under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)

# a count run keeps the units apart so that their cells can be counted
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

link_design $top

# the instantiated clock gates stay, enabled or not
set_dont_touch [get_cells -hierarchical *u_cell]

read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate -path_count 20 > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/$top.v
