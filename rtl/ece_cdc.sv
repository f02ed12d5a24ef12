module ece_cdc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_sync_n,
  input  logic        scan_en,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [3:0]  cmd_opcode,
  output logic [2:0]  cmd_slot,
  output logic [4:0]  cmd_index,
  output logic [63:0] cmd_data,
  output logic [3:0]  cmd_tag,
  input  logic        ans_send,
  input  logic [3:0]  ans_tag,
  input  logic        ans_error,
  input  logic [63:0] ans_data,
  output logic        ans_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_cmd_send,
  input  logic [3:0]  ring_cmd_opcode,
  input  logic [2:0]  ring_cmd_slot,
  input  logic [4:0]  ring_cmd_index,
  input  logic [63:0] ring_cmd_data,
  input  logic [3:0]  ring_cmd_tag,
  output logic        ring_ans_valid,
  output logic [3:0]  ring_ans_tag,
  output logic        ring_ans_error,
  output logic [63:0] ring_ans_data,
  output logic        ring_core_in_reset
);

  // ring domain
  logic        core_running;
  logic        cmd_ack_ring;
  logic        ans_req_ring;
  logic        cmd_req_q;
  logic        send_pending_q;
  logic [3:0]  send_opcode_q;
  logic [2:0]  send_slot_q;
  logic [4:0]  send_index_q;
  logic [63:0] send_data_q;
  logic [3:0]  send_tag_q;
  logic        ans_ack_q;
  logic        ans_capture;
  logic        ans_valid_q;
  logic [3:0]  ans_tag_ring_q;
  logic        ans_error_ring_q;
  logic [63:0] ans_data_ring_q;

  // core domain
  logic        ring_running;
  logic        cmd_req_core;
  logic        ans_ack_core;
  logic        cmd_capture;
  logic        cmd_ack_q;
  logic        cmd_held_q;
  logic        cmd_busy_q;
  logic        drop_q;
  logic [3:0]  cmd_opcode_q;
  logic [2:0]  cmd_slot_q;
  logic [4:0]  cmd_index_q;
  logic [63:0] cmd_data_q;
  logic [3:0]  cmd_tag_q;
  logic        answer_take;
  logic        ans_full_q;
  logic        ans_req_q;
  logic [3:0]  ans_tag_q;
  logic        ans_error_q;
  logic [63:0] ans_data_q;

  // synchronizers into the ring domain
  // the reset states cross through synchronizers without reset, which keep following the other domain during a reset of
  // their own, so a ring reset alone never shows the core in reset and a core reset alone never shows the ring in reset
  ece_sync u_core_state_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running)
  );

  ece_sync u_cmd_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(cmd_ack_q),
    .q(cmd_ack_ring)
  );

  ece_sync u_ans_req_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ans_req_q),
    .q(ans_req_ring)
  );

  // synchronizers into the core domain
  ece_sync u_ring_state_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ring_rst_n),
    .q(ring_running)
  );

  // the core side resets synchronously, like the command executor behind it, and its synchronizers
  // have no reset, so that a core reset near an edge can never change what the core side samples
  ece_sync u_cmd_req_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(cmd_req_q),
    .q(cmd_req_core)
  );

  ece_sync u_ans_ack_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ans_ack_q),
    .q(ans_ack_core)
  );

  assign ring_core_in_reset = ~core_running;

  // command request, ring side
  // a core reset withdraws the request at once, so that the core never takes an aborted command after its reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cmd_req_q <= 1'b0;
      send_pending_q <= 1'b0;
    end else if (!core_running) begin
      cmd_req_q <= 1'b0;
      send_pending_q <= 1'b0;
    end else begin
      if (ring_cmd_send) begin
        send_pending_q <= 1'b1;
      end else if (send_pending_q && !cmd_req_q && !cmd_ack_ring) begin
        send_pending_q <= 1'b0;
      end

      if (cmd_req_q && cmd_ack_ring) begin
        cmd_req_q <= 1'b0;
      end else if (send_pending_q && !ring_cmd_send && !cmd_ack_ring) begin
        cmd_req_q <= 1'b1;
      end
    end
  end

  // command payload, held while the request is high
  // no reset, so that a ring reset never changes a payload that the core may be sampling
  always_ff @(posedge ring_clk) begin
    if (ring_cmd_send) begin
      send_opcode_q <= ring_cmd_opcode;
      send_slot_q <= ring_cmd_slot;
      send_index_q <= ring_cmd_index;
      send_data_q <= ring_cmd_data;
      send_tag_q <= ring_cmd_tag;
    end
  end

  // answer acknowledge and capture, ring side
  assign ans_capture = ans_req_ring && !ans_ack_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ans_ack_q <= 1'b0;
      ans_valid_q <= 1'b0;
      ans_tag_ring_q <= '0;
      ans_error_ring_q <= 1'b0;
      ans_data_ring_q <= '0;
    end else begin
      ans_valid_q <= ans_capture;

      if (ans_capture) begin
        ans_ack_q <= 1'b1;
        ans_tag_ring_q <= ans_tag_q;
        ans_error_ring_q <= ans_error_q;
        ans_data_ring_q <= ans_data_q;
      end else if (!ans_req_ring) begin
        ans_ack_q <= 1'b0;
      end
    end
  end

  assign ring_ans_valid = ans_valid_q;
  assign ring_ans_tag = ans_tag_ring_q;
  assign ring_ans_error = ans_error_ring_q;
  assign ring_ans_data = ans_data_ring_q;

  // command capture, core side
  assign cmd_capture = cmd_req_core && !cmd_ack_q && !cmd_held_q && !cmd_busy_q;
  assign cmd_valid = cmd_held_q && cmd_ready;
  assign answer_take = ans_send && ans_ready;
  assign ans_ready = cmd_busy_q && !ans_full_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cmd_ack_q <= 1'b0;
      cmd_held_q <= 1'b0;
      cmd_busy_q <= 1'b0;
    end else begin
      if (cmd_capture) begin
        cmd_ack_q <= 1'b1;
        cmd_held_q <= 1'b1;
      end else if (!cmd_req_core) begin
        cmd_ack_q <= 1'b0;
      end

      if (cmd_valid) begin
        cmd_held_q <= 1'b0;
        cmd_busy_q <= 1'b1;
      end else if (answer_take) begin
        cmd_busy_q <= 1'b0;
      end
    end
  end

  // command payload, behind clock gates that open on a capture or the reset
  logic       command_load;
  logic [9:0] command_clk;

  assign command_load = ~core_rst_sync_n | cmd_capture;

  for (genvar i = 0; i < 10; i++) begin : g_command_gate
    ece_clock_gate u_gate (
      .clk(core_clk),
      .enable(command_load),
      .test_enable(scan_en),
      .gated_clk(command_clk[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_command_data
    always_ff @(posedge command_clk[i]) begin
      cmd_data_q[8*i +: 8] <= core_rst_sync_n ? send_data_q[8*i +: 8] : 8'd0;
    end
  end

  always_ff @(posedge command_clk[8]) begin
    cmd_opcode_q <= core_rst_sync_n ? send_opcode_q : 4'd0;
    cmd_tag_q <= core_rst_sync_n ? send_tag_q : 4'd0;
  end

  always_ff @(posedge command_clk[9]) begin
    cmd_slot_q <= core_rst_sync_n ? send_slot_q : 3'd0;
    cmd_index_q <= core_rst_sync_n ? send_index_q : 5'd0;
  end

  assign cmd_opcode = cmd_opcode_q;
  assign cmd_slot = cmd_slot_q;
  assign cmd_index = cmd_index_q;
  assign cmd_data = cmd_data_q;
  assign cmd_tag = cmd_tag_q;

  // answers of commands taken before a ring reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      drop_q <= 1'b0;
    end else if (answer_take) begin
      drop_q <= 1'b0;
    end else if (!ring_running && (cmd_held_q || cmd_busy_q)) begin
      drop_q <= 1'b1;
    end
  end

  // answer request, core side
  // a ring reset abandons an answer that the ring has not acknowledged
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ans_full_q <= 1'b0;
      ans_req_q <= 1'b0;
    end else if (!ring_running) begin
      ans_full_q <= 1'b0;
      ans_req_q <= 1'b0;
    end else if (ans_req_q && ans_ack_core) begin
      ans_full_q <= 1'b0;
      ans_req_q <= 1'b0;
    end else if (answer_take && !drop_q) begin
      ans_full_q <= 1'b1;
    end else if (ans_full_q && !ans_req_q && !ans_ack_core) begin
      ans_req_q <= 1'b1;
    end
  end

  // answer payload, held while the request is high
  // no reset, so that a core reset never changes a payload that the ring may be sampling
  logic       answer_load;
  logic [8:0] answer_clk;

  assign answer_load = answer_take & ~drop_q;

  for (genvar i = 0; i < 9; i++) begin : g_answer_gate
    ece_clock_gate u_gate (
      .clk(core_clk),
      .enable(answer_load),
      .test_enable(scan_en),
      .gated_clk(answer_clk[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_answer_data
    always_ff @(posedge answer_clk[i]) begin
      ans_data_q[8*i +: 8] <= ans_data[8*i +: 8];
    end
  end

  always_ff @(posedge answer_clk[8]) begin
    ans_tag_q <= ans_tag;
    ans_error_q <= ans_error;
  end

endmodule
