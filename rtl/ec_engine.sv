module ec_engine
  import ece_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic [BEAT_BITS-1:0]  s_axis_tdata,
  input  logic [9:0]            s_axis_tuser,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,

  output logic [BEAT_BITS-1:0]  m_axis_tdata,
  output logic [6:0]            m_axis_tuser,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,

  input  logic [15:0]           ring_in_data,
  input  logic                  ring_in_frame,
  output logic [15:0]           ring_out_data,
  output logic                  ring_out_frame,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out
);

  logic                     rst_n;
  logic                     rst_sync_n;
  logic                     ring_rst_sync_n;

  logic [SLOTS-1:0]         slot_valid;
  logic [4*SLOTS-1:0]       slot_rows;
  logic [SLOTS-1:0]         slot_busy;
  logic [5:0]               data_strips;
  logic [3:0]               parity_strips;

  logic [1:0]               bank_busy;
  logic [1:0]               bank_full;
  logic [1:0]               bank_drained;
  logic                     write_valid;
  logic                     write_bank;
  logic [7:0]               write_addr;
  logic [BEAT_BITS-1:0]     write_data;
  logic                     strip_write;
  logic [4:0]               strip_position;
  logic [4:0]               strip_index;
  logic                     group_start;
  logic [2:0]               group_slot;
  logic [3:0]               group_rows;
  logic                     group_end;
  logic [5:0]               group_strips;
  logic                     group_error;

  logic [1:0][5:0]          desc_strips;
  logic [1:0][2:0]          desc_slot;
  logic [1:0][3:0]          desc_rows;
  logic [1:0]               desc_error;
  logic [1:0][5*STRIPS-1:0] desc_table;

  logic                     read_valid;
  logic                     read_bank;
  logic [7:0]               read_addr;
  logic [BEAT_BITS-1:0]     capture_a;
  logic [BEAT_BITS-1:0]     capture_b;
  logic                     seq_coef_read;
  logic [7:0]               seq_coef_addr;
  logic                     seq_grant;
  logic [63:0]              coef_word;

  logic                     bank_b;
  logic                     acc_valid;
  logic                     acc_first;
  logic                     acc_last;
  logic                     hold_shift;
  logic [BEAT_BITS-1:0]     hold_row0;
  logic [2:0]               queue_count;
  logic                     load_valid;
  logic [3:0]               load_rows;
  logic [2:0]               load_offset;
  logic                     load_error;
  logic                     load_group_last;
  logic                     group_done;
  logic                     group_done_error;

  logic                     cmd_valid;
  logic                     cmd_ready;
  logic [3:0]               cmd_opcode;
  logic [2:0]               cmd_slot;
  logic [4:0]               cmd_index;
  logic [63:0]              cmd_data;
  logic [3:0]               cmd_tag;
  logic                     ans_send;
  logic [3:0]               ans_tag;
  logic                     ans_error;
  logic [63:0]              ans_data;
  logic                     ans_ready;

  logic                     build_start;
  logic [2:0]               build_source;
  logic [2:0]               build_target;
  logic [31:0]              build_mask;
  logic                     build_done;
  logic                     build_error;
  logic [3:0]               build_rows;
  logic                     mem_request;
  logic                     mem_grant;
  logic                     mem_valid;
  logic                     mem_write;
  logic [7:0]               mem_addr;
  logic [63:0]              mem_wdata;
  logic [63:0]              mem_rdata;

  logic                     ring_cmd_send;
  logic [3:0]               ring_cmd_opcode;
  logic [2:0]               ring_cmd_slot;
  logic [4:0]               ring_cmd_index;
  logic [63:0]              ring_cmd_data;
  logic [3:0]               ring_cmd_tag;
  logic                     ring_ans_valid;
  logic [3:0]               ring_ans_tag;
  logic                     ring_ans_error;
  logic [63:0]              ring_ans_data;
  logic                     ring_core_in_reset;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  ece_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // the macro enables and the logic that can write the coefficient macro take a reset that is
  // synchronous on both edges
  ece_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset_sync_mem (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sync_n)
  );

  ece_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_sync_n)
  );

  // west
  ece_ingest u_ingest (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .slot_valid(slot_valid),
    .slot_rows(slot_rows),
    .slot_busy(slot_busy),
    .data_strips(data_strips),
    .parity_strips(parity_strips),
    .bank_drained(bank_drained),
    .bank_busy(bank_busy),
    .bank_full(bank_full),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_data(write_data),
    .strip_write(strip_write),
    .strip_position(strip_position),
    .strip_index(strip_index),
    .group_start(group_start),
    .group_slot(group_slot),
    .group_rows(group_rows),
    .group_end(group_end),
    .group_strips(group_strips),
    .group_error(group_error)
  );

  ece_stripe_buffer u_stripe_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_data(write_data),
    .strip_write(strip_write),
    .strip_position(strip_position),
    .strip_index(strip_index),
    .group_start(group_start),
    .group_slot(group_slot),
    .group_rows(group_rows),
    .group_end(group_end),
    .group_strips(group_strips),
    .group_error(group_error),
    .bank_busy(bank_busy),
    .slot_busy(slot_busy),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .capture_a(capture_a),
    .capture_b(capture_b),
    .desc_strips(desc_strips),
    .desc_slot(desc_slot),
    .desc_rows(desc_rows),
    .desc_error(desc_error),
    .desc_table(desc_table)
  );

  ece_read_sequencer u_read_sequencer (
    .clk(core_clk),
    .rst_n(rst_n),
    .bank_busy(bank_busy),
    .bank_full(bank_full),
    .bank_drained(bank_drained),
    .desc_strips(desc_strips),
    .desc_slot(desc_slot),
    .desc_rows(desc_rows),
    .desc_error(desc_error),
    .desc_table(desc_table),
    .seq_grant(seq_grant),
    .hold_shift(hold_shift),
    .queue_count(queue_count),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .coef_read(seq_coef_read),
    .coef_addr(seq_coef_addr),
    .bank_b(bank_b),
    .acc_valid(acc_valid),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .load_valid(load_valid),
    .load_rows(load_rows),
    .load_offset(load_offset),
    .load_error(load_error),
    .load_group_last(load_group_last)
  );

  ece_coef_memory u_coef_memory (
    .clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .seq_coef_read(seq_coef_read),
    .seq_coef_addr(seq_coef_addr),
    .seq_grant(seq_grant),
    .coef_word(coef_word),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_opcode(cmd_opcode),
    .cmd_slot(cmd_slot),
    .cmd_index(cmd_index),
    .cmd_data(cmd_data),
    .cmd_tag(cmd_tag),
    .ans_send(ans_send),
    .ans_tag(ans_tag),
    .ans_error(ans_error),
    .ans_data(ans_data),
    .ans_ready(ans_ready),
    .build_start(build_start),
    .build_source(build_source),
    .build_target(build_target),
    .build_mask(build_mask),
    .build_done(build_done),
    .build_error(build_error),
    .build_rows(build_rows),
    .mem_request(mem_request),
    .mem_grant(mem_grant),
    .mem_valid(mem_valid),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata),
    .slot_valid(slot_valid),
    .slot_rows(slot_rows),
    .slot_busy(slot_busy),
    .data_strips(data_strips),
    .parity_strips(parity_strips),
    .group_done(group_done),
    .group_done_error(group_done_error)
  );

  // datapath and east
  ece_lane_array u_lane_array (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .coef_word(coef_word),
    .capture_a(capture_a),
    .capture_b(capture_b),
    .bank_b(bank_b),
    .acc_valid(acc_valid),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .hold_shift(hold_shift),
    .hold_row0(hold_row0)
  );

  ece_output u_output (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_rows(load_rows),
    .load_offset(load_offset),
    .load_error(load_error),
    .load_group_last(load_group_last),
    .hold_row0(hold_row0),
    .hold_shift(hold_shift),
    .queue_count(queue_count),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .group_done(group_done),
    .group_done_error(group_done_error)
  );

  ece_decode_builder u_decode_builder (
    .clk(core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .start(build_start),
    .src_slot(build_source),
    .dst_slot(build_target),
    .mask(build_mask),
    .data_strips(data_strips),
    .parity_strips(parity_strips),
    .busy(),
    .done(build_done),
    .error(build_error),
    .rows(build_rows),
    .mem_request(mem_request),
    .mem_grant(mem_grant),
    .mem_valid(mem_valid),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata)
  );

  // north
  ece_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .ring_cmd_send(ring_cmd_send),
    .ring_cmd_opcode(ring_cmd_opcode),
    .ring_cmd_slot(ring_cmd_slot),
    .ring_cmd_index(ring_cmd_index),
    .ring_cmd_data(ring_cmd_data),
    .ring_cmd_tag(ring_cmd_tag),
    .ring_ans_valid(ring_ans_valid),
    .ring_ans_tag(ring_ans_tag),
    .ring_ans_error(ring_ans_error),
    .ring_ans_data(ring_ans_data),
    .ring_core_in_reset(ring_core_in_reset)
  );

  ece_cdc u_cdc (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .core_rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_opcode(cmd_opcode),
    .cmd_slot(cmd_slot),
    .cmd_index(cmd_index),
    .cmd_data(cmd_data),
    .cmd_tag(cmd_tag),
    .ans_send(ans_send),
    .ans_tag(ans_tag),
    .ans_error(ans_error),
    .ans_data(ans_data),
    .ans_ready(ans_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_cmd_send(ring_cmd_send),
    .ring_cmd_opcode(ring_cmd_opcode),
    .ring_cmd_slot(ring_cmd_slot),
    .ring_cmd_index(ring_cmd_index),
    .ring_cmd_data(ring_cmd_data),
    .ring_cmd_tag(ring_cmd_tag),
    .ring_ans_valid(ring_ans_valid),
    .ring_ans_tag(ring_ans_tag),
    .ring_ans_error(ring_ans_error),
    .ring_ans_data(ring_ans_data),
    .ring_core_in_reset(ring_core_in_reset)
  );

  // the builder owns the macro from grant to done
  // the synchronous reset is not yet in force at the first edges, so the immediate reset disables the check too
  builder_grant : assert property (@(posedge core_clk) disable iff (!rst_n || !rst_sync_n) mem_valid |-> mem_grant);

endmodule
