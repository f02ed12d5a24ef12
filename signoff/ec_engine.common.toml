# the kit's SRAM, its Liberty views as run-time copies with the output capacitance limit in the
# library's unit (make macro_libs), as the flow reads them
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "build/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after global placement"

# crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ans_ack_q", "u_cdc.ans_req_q", "u_cdc.cmd_ack_q", "u_cdc.cmd_req_q"]
reason = "four-phase request and acknowledge of the command and answer channels, each through a two-flop ece_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.send_opcode_q", "u_cdc.send_slot_q", "u_cdc.send_index_q", "u_cdc.send_data_q", "u_cdc.send_tag_q"]
to = ["u_cdc.cmd_opcode_q", "u_cdc.cmd_slot_q", "u_cdc.cmd_index_q", "u_cdc.cmd_data_q", "u_cdc.cmd_tag_q"]
reason = "command payload held in the ring domain while the request is high, captured in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ans_tag_q", "u_cdc.ans_error_q", "u_cdc.ans_data_q"]
to = ["u_cdc.ans_tag_ring_q", "u_cdc.ans_error_ring_q", "u_cdc.ans_data_ring_q"]
reason = "answer payload held in the core domain while the request is high, captured in the ring on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.g_async.u_sync.stage1_q", "u_core_reset_sync.g_async.u_sync.stage2_q", "u_core_reset_sync_mem.g_sync.u_sync.stage1_q"]
reason = "core reset pin, asserted asynchronously and released through two flops; the SRAM enable copy is synchronous on both edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.g_async.u_sync.stage1_q", "u_ring_reset_sync.g_async.u_sync.stage2_q"]
reason = "ring reset pin, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.g_async.u_sync.stage2_q", "u_ring_reset_sync.g_async.u_sync.stage2_q"]
reason = "each domain's reset state crosses to the other domain as a level through a two-flop ece_sync"

# commands that meet a group on its slot, on every slot: the hold at ingest and the group error bit
[[extra_bench]]
top = "slot_busy_tb"
files = ["tb/ece_tb_pkg.sv", "tests/slot_busy/slot_busy_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# a first beat that waits for a free bank: row count, slot, geometry and commands as at its acceptance
[[extra_bench]]
top = "held_beat_tb"
files = ["tb/ece_tb_pkg.sv", "tests/held_beat/held_beat_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
