../../rtl/ece_pkg.sv
../../rtl/ece_sync.sv
../../rtl/ece_reset_sync.sv
../../rtl/ece_clock_gate.sv
../../rtl/ece_sram_256x64.sv
../../rtl/ece_gf_expand.sv
../../rtl/ece_gf_mac.sv
../../rtl/ece_lane.sv
../../rtl/ece_lane_array.sv
../../rtl/ece_ingest.sv
../../rtl/ece_stripe_buffer.sv
../../rtl/ece_read_sequencer.sv
../../rtl/ece_coef_memory.sv
../../rtl/ece_decode_builder.sv
../../rtl/ece_output.sv
../../rtl/ece_cdc.sv
../../rtl/ece_ring_node.sv
../../rtl/ec_engine.sv
-F cells.f
xcheck_tb.sv
