module ece_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  output logic        ring_cmd_send,
  output logic [3:0]  ring_cmd_opcode,
  output logic [2:0]  ring_cmd_slot,
  output logic [4:0]  ring_cmd_index,
  output logic [63:0] ring_cmd_data,
  output logic [3:0]  ring_cmd_tag,
  input  logic        ring_ans_valid,
  input  logic [3:0]  ring_ans_tag,
  input  logic        ring_ans_error,
  input  logic [63:0] ring_ans_data,
  input  logic        ring_core_in_reset
);

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_TAG = 8'h03;
  localparam logic [7:0] ADDR_ARG0 = 8'h04;
  localparam logic [7:0] ADDR_ARG1 = 8'h05;
  localparam logic [7:0] ADDR_ARG2 = 8'h06;
  localparam logic [7:0] ADDR_ARG3 = 8'h07;
  localparam logic [7:0] ADDR_ANSWER0 = 8'h08;
  localparam logic [7:0] ADDR_ANSWER1 = 8'h09;
  localparam logic [7:0] ADDR_ANSWER2 = 8'h0a;
  localparam logic [7:0] ADDR_ANSWER3 = 8'h0b;
  localparam logic [7:0] ADDR_ANSWER_TAG = 8'h0c;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0d;

  localparam logic [15:0] BLOCK_ID = 16'hec02;

  // frame status codes
  localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  logic        in_frame_q;
  logic [1:0]  word_q;
  logic        addressed_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] data_q;
  logic [15:0] out_data_q;
  logic        out_frame_q;

  logic [11:0] command_q;
  logic [3:0]  tag_q;
  logic [15:0] arg_q [4];
  logic [15:0] scratch_q;
  logic [63:0] answer_q;
  logic [3:0]  answer_tag_q;
  logic        reset_seen_q;
  logic        cmd_pending_q;
  logic        ans_valid_q;
  logic        ans_error_q;
  logic        cmd_aborted_q;

  logic        word0;
  logic        word1;
  logic        word2;
  logic        word3;
  logic [7:0]  hop_count;
  logic        address_known;
  logic        address_writable;
  logic        opcode_defined;
  logic [1:0]  access_status;
  logic        commit;
  logic        accept;
  logic        answer_take;
  logic        abort;
  logic        status_write;
  logic [15:0] status_word;
  logic [15:0] read_value;
  logic [15:0] out_data;

  // word position in the frame
  assign word0 = ring_in_frame;
  assign word1 = !ring_in_frame && in_frame_q && word_q == 2'd0;
  assign word2 = !ring_in_frame && in_frame_q && word_q == 2'd1;
  assign word3 = !ring_in_frame && in_frame_q && word_q == 2'd2;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame_q <= 1'b0;
      word_q <= '0;
      addressed_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
    end else begin
      if (word0) begin
        in_frame_q <= 1'b1;
        word_q <= '0;
        addressed_q <= hop_count == 8'd0;
        write_q <= ring_in_data[7];
      end else if (in_frame_q) begin
        in_frame_q <= !word3;
        word_q <= word_q + 2'd1;
      end

      if (word1) begin
        address_q <= ring_in_data[7:0];
      end

      if (word2) begin
        data_q <= ring_in_data;
      end
    end
  end

  assign hop_count = ring_in_data[15:8];

  // access decision, made when word 3 arrives
  // a write takes effect only with word 3, so that a frame cut short by a new frame start leaves every register unchanged
  assign address_known = address_q <= ADDR_SCRATCH;
  assign address_writable = address_q == ADDR_STATUS || address_q == ADDR_COMMAND || address_q == ADDR_SCRATCH
                            || (address_q >= ADDR_ARG0 && address_q <= ADDR_ARG3);
  assign opcode_defined = data_q[3:0] >= 4'h1 && data_q[3:0] <= 4'h8;

  always_comb begin
    if (!address_known) begin
      access_status = STATUS_ERROR;
    end else if (!write_q) begin
      access_status = STATUS_ACCEPTED;
    end else if (!address_writable) begin
      access_status = STATUS_ERROR;
    end else if (address_q == ADDR_COMMAND && (!opcode_defined || ring_core_in_reset)) begin
      access_status = STATUS_ERROR;
    end else if (address_q == ADDR_COMMAND && cmd_pending_q) begin
      access_status = STATUS_BUSY;
    end else begin
      access_status = STATUS_ACCEPTED;
    end
  end

  assign commit = word3 && addressed_q && write_q && access_status == STATUS_ACCEPTED;
  assign accept = commit && address_q == ADDR_COMMAND;
  assign status_write = commit && address_q == ADDR_STATUS;

  // ring-domain registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_q <= '0;
      arg_q <= '{default: '0};
      scratch_q <= '0;
    end else if (commit) begin
      case (address_q)
        ADDR_COMMAND: command_q <= data_q[11:0];
        ADDR_ARG0: arg_q[0] <= data_q;
        ADDR_ARG1: arg_q[1] <= data_q;
        ADDR_ARG2: arg_q[2] <= data_q;
        ADDR_ARG3: arg_q[3] <= data_q;
        ADDR_SCRATCH: scratch_q <= data_q;
        default: ;
      endcase
    end
  end

  // command issue
  assign ring_cmd_send = accept;
  assign ring_cmd_opcode = data_q[3:0];
  assign ring_cmd_slot = data_q[6:4];
  assign ring_cmd_index = data_q[11:7];
  assign ring_cmd_data = {arg_q[3], arg_q[2], arg_q[1], arg_q[0]};
  assign ring_cmd_tag = tag_q + 4'd1;

  // answer and abort
  assign answer_take = ring_ans_valid && ring_ans_tag == tag_q && cmd_pending_q && !ring_core_in_reset;
  assign abort = ring_core_in_reset && cmd_pending_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tag_q <= '0;
      cmd_pending_q <= 1'b0;
      ans_valid_q <= 1'b0;
      ans_error_q <= 1'b0;
      answer_q <= '0;
      answer_tag_q <= '0;
    end else begin
      if (accept) begin
        tag_q <= tag_q + 4'd1;
        cmd_pending_q <= 1'b1;
        ans_valid_q <= 1'b0;
      end else if (answer_take) begin
        cmd_pending_q <= 1'b0;
        ans_valid_q <= 1'b1;
        ans_error_q <= ring_ans_error;
        answer_q <= ring_ans_data;
        answer_tag_q <= ring_ans_tag;
      end else if (abort) begin
        cmd_pending_q <= 1'b0;
      end
    end
  end

  // sticky status bits
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_seen_q <= 1'b0;
      cmd_aborted_q <= 1'b0;
    end else begin
      if (ring_core_in_reset) begin
        reset_seen_q <= 1'b1;
      end else if (status_write && data_q[1]) begin
        reset_seen_q <= 1'b0;
      end

      if (abort) begin
        cmd_aborted_q <= 1'b1;
      end else if (accept || (status_write && data_q[5])) begin
        cmd_aborted_q <= 1'b0;
      end
    end
  end

  // read data
  assign status_word = {10'd0, cmd_aborted_q, ans_error_q, ans_valid_q, cmd_pending_q,
                        reset_seen_q || ring_core_in_reset, ring_core_in_reset};

  always_comb begin
    case (address_q)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_STATUS: read_value = status_word;
      ADDR_COMMAND: read_value = {4'd0, command_q};
      ADDR_TAG: read_value = {12'd0, tag_q};
      ADDR_ARG0: read_value = arg_q[0];
      ADDR_ARG1: read_value = arg_q[1];
      ADDR_ARG2: read_value = arg_q[2];
      ADDR_ARG3: read_value = arg_q[3];
      ADDR_ANSWER0: read_value = answer_q[15:0];
      ADDR_ANSWER1: read_value = answer_q[31:16];
      ADDR_ANSWER2: read_value = answer_q[47:32];
      ADDR_ANSWER3: read_value = answer_q[63:48];
      ADDR_ANSWER_TAG: read_value = {12'd0, answer_tag_q};
      ADDR_SCRATCH: read_value = scratch_q;
      default: read_value = '0;
    endcase
  end

  // ring stage
  always_comb begin
    out_data = ring_in_data;
    if (word0) begin
      out_data[15:8] = hop_count - 8'd1;
    end else if (word2 && addressed_q && !write_q && address_known) begin
      out_data = read_value;
    end else if (word3 && addressed_q) begin
      out_data[1:0] = access_status;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_data_q <= '0;
      out_frame_q <= 1'b0;
    end else begin
      out_data_q <= out_data;
      out_frame_q <= ring_in_frame;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;

endmodule
