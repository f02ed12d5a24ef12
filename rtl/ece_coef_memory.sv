module ece_coef_memory
  import ece_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic                seq_coef_read,
  input  logic [7:0]          seq_coef_addr,
  output logic                seq_grant,
  output logic [63:0]         coef_word,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [3:0]          cmd_opcode,
  input  logic [2:0]          cmd_slot,
  input  logic [4:0]          cmd_index,
  input  logic [63:0]         cmd_data,
  input  logic [3:0]          cmd_tag,
  output logic                ans_send,
  output logic [3:0]          ans_tag,
  output logic                ans_error,
  output logic [63:0]         ans_data,
  input  logic                ans_ready,

  output logic                build_start,
  output logic [2:0]          build_source,
  output logic [2:0]          build_target,
  output logic [31:0]         build_mask,
  input  logic                build_done,
  input  logic                build_error,
  input  logic [3:0]          build_rows,
  input  logic                mem_request,
  output logic                mem_grant,
  input  logic                mem_valid,
  input  logic                mem_write,
  input  logic [7:0]          mem_addr,
  input  logic [63:0]         mem_wdata,
  output logic [63:0]         mem_rdata,

  output logic [SLOTS-1:0]    slot_valid,
  output logic [4*SLOTS-1:0]  slot_rows,
  output logic [SLOTS-1:0]    slot_busy,
  output logic [5:0]          data_strips,
  output logic [3:0]          parity_strips,

  input  logic                group_done,
  input  logic                group_done_error
);

  // core command opcodes
  localparam logic [3:0] OPCODE_COEF_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_COEF_READ = 4'h2;
  localparam logic [3:0] OPCODE_SLOT_WRITE = 4'h3;
  localparam logic [3:0] OPCODE_SLOT_READ = 4'h4;
  localparam logic [3:0] OPCODE_GEOMETRY_WRITE = 4'h5;
  localparam logic [3:0] OPCODE_GEOMETRY_READ = 4'h6;
  localparam logic [3:0] OPCODE_DECODE_BUILD = 4'h7;
  localparam logic [3:0] OPCODE_ENGINE_READ = 4'h8;

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    ACCESS,
    MACRO,
    CAPTURE,
    BUILD,
    ANSWER
  } state_t;

  state_t       state_q;
  logic [3:0]   opcode_q;
  logic [2:0]   slot_q;
  logic [4:0]   index_q;
  logic [63:0]  argument_q;
  logic [3:0]   tag_q;
  logic [15:0]  cycles_q;
  logic [31:0]  answer_q;
  logic         answer_error_q;

  logic [SLOTS-1:0] slot_valid_q;
  logic [3:0]   slot_rows_q [SLOTS];
  logic [5:0]   data_strips_q;
  logic [3:0]   parity_strips_q;
  logic [15:0]  completed_q;
  logic [15:0]  failed_q;
  logic         failed_full;
  logic [15:0]  completed_next;
  logic [15:0]  failed_next;

  logic         grant_q;
  logic         macro_enable_q;
  logic         macro_write_q;
  logic [7:0]   macro_addr_q;
  logic [63:0]  macro_wdata_q;
  logic [63:0]  macro_rdata;
  logic         datapath_read_q;
  logic         service_read_q;
  logic         datapath_sample_q;
  logic         service_sample_q;
  logic [63:0]  coef_capture_q;
  logic [63:0]  service_capture_q;

  logic         builder_access;
  logic         ring_access;
  logic         datapath_access;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic         service_read;

  logic         slot_argument_bad;
  logic [6:0]   geometry_total;
  logic         geometry_argument_bad;

  // argument checks
  assign slot_argument_bad = argument_q[4] & ((argument_q[3:0] == 4'd0) | (argument_q[3:0] > 4'd8));
  assign geometry_total = {1'b0, argument_q[5:0]} + {3'b000, argument_q[11:8]};
  assign geometry_argument_bad = (argument_q[11:8] == 4'd0) | (argument_q[11:8] > 4'd8) |
                                 (argument_q[5:0] == 6'd0) | (geometry_total > 7'd32);

  // the whole unit resets synchronously, at the edge that clears the macro enable, because an
  // asynchronous clear near an edge could hand the unreset macro input registers a mix of old and
  // cleared state while the enable still samples 1, and so write a random word

  // command executor
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
      cycles_q <= '0;
      answer_error_q <= 1'b0;
    end else begin
      cycles_q <= cycles_q + 16'd1;

      case (state_q)
        IDLE: begin
          if (cmd_valid) begin
            state_q <= DISPATCH;
            cycles_q <= 16'd1;
          end
        end

        DISPATCH: begin
          answer_error_q <= 1'b0;
          case (opcode_q)
            OPCODE_COEF_WRITE,
            OPCODE_COEF_READ: begin
              state_q <= ACCESS;
            end
            OPCODE_SLOT_WRITE: begin
              state_q <= ANSWER;
              answer_error_q <= slot_argument_bad;
            end
            OPCODE_SLOT_READ: begin
              state_q <= ANSWER;
            end
            OPCODE_GEOMETRY_WRITE: begin
              state_q <= ANSWER;
              answer_error_q <= geometry_argument_bad;
            end
            OPCODE_GEOMETRY_READ: begin
              state_q <= ANSWER;
            end
            OPCODE_DECODE_BUILD: begin
              state_q <= BUILD;
            end
            OPCODE_ENGINE_READ: begin
              state_q <= ANSWER;
            end
            default: begin
              state_q <= ANSWER;
              answer_error_q <= 1'b1;
            end
          endcase
        end

        ACCESS: begin
          state_q <= (opcode_q == OPCODE_COEF_READ) ? MACRO : ANSWER;
        end

        MACRO: begin
          state_q <= CAPTURE;
        end

        CAPTURE: begin
          state_q <= ANSWER;
        end

        BUILD: begin
          if (build_done) begin
            state_q <= ANSWER;
            answer_error_q <= build_error;
          end
        end

        ANSWER: begin
          if (ans_ready) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // command and answer registers, each behind clock gates that open on a load or the reset
  logic        command_load;
  logic        answer_load;
  logic [31:0] answer_next;
  logic [9:0]  command_clk;
  logic [3:0]  answer_clk;

  assign command_load = ~rst_sync_n | ((state_q == IDLE) & cmd_valid);
  assign answer_load = ~rst_sync_n | (state_q == DISPATCH) | ((state_q == BUILD) & build_done);

  always_comb begin
    if (!rst_sync_n) begin
      answer_next = '0;
    end else if (state_q == BUILD) begin
      answer_next = {cycles_q, 12'd0, build_rows};
    end else begin
      case (opcode_q)
        OPCODE_SLOT_READ: answer_next = {27'd0, slot_valid_q[slot_q], slot_rows_q[slot_q]};
        OPCODE_GEOMETRY_READ: answer_next = {20'd0, parity_strips_q, 2'b00, data_strips_q};
        OPCODE_ENGINE_READ: answer_next = {failed_q, completed_q};
        default: answer_next = '0;
      endcase
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_command_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(command_load),
      .test_enable(scan_en),
      .gated_clk(command_clk[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_answer_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(answer_load),
      .test_enable(scan_en),
      .gated_clk(answer_clk[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_argument
    always_ff @(posedge command_clk[i]) begin
      argument_q[8*i +: 8] <= rst_sync_n ? cmd_data[8*i +: 8] : 8'd0;
    end
  end

  always_ff @(posedge command_clk[8]) begin
    opcode_q <= rst_sync_n ? cmd_opcode : 4'd0;
    tag_q <= rst_sync_n ? cmd_tag : 4'd0;
  end

  always_ff @(posedge command_clk[9]) begin
    slot_q <= rst_sync_n ? cmd_slot : 3'd0;
    index_q <= rst_sync_n ? cmd_index : 5'd0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_answer
    always_ff @(posedge answer_clk[i]) begin
      answer_q[8*i +: 8] <= answer_next[8*i +: 8];
    end
  end

  assign cmd_ready = state_q == IDLE;
  assign ans_send = state_q == ANSWER;
  assign ans_tag = tag_q;
  assign ans_error = answer_error_q;
  assign ans_data = (opcode_q == OPCODE_COEF_READ) ? service_capture_q : {32'd0, answer_q};

  // decode builder start
  assign build_start = (state_q == DISPATCH) & (opcode_q == OPCODE_DECODE_BUILD);
  assign build_source = argument_q[34:32];
  assign build_target = slot_q;
  assign build_mask = argument_q[31:0];

  // slot table and geometry
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_valid_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_rows_q[s] <= '0;
      end
      data_strips_q <= 6'd24;
      parity_strips_q <= 4'd8;
    end else begin
      if ((state_q == DISPATCH) && (opcode_q == OPCODE_SLOT_WRITE) && !slot_argument_bad) begin
        slot_valid_q[slot_q] <= argument_q[4];
        slot_rows_q[slot_q] <= argument_q[3:0];
      end
      if (build_start) begin
        slot_valid_q[slot_q] <= 1'b0;
      end
      if ((state_q == BUILD) && build_done && !build_error) begin
        slot_valid_q[slot_q] <= 1'b1;
        slot_rows_q[slot_q] <= build_rows;
      end
      if ((state_q == DISPATCH) && (opcode_q == OPCODE_GEOMETRY_WRITE) && !geometry_argument_bad) begin
        data_strips_q <= argument_q[5:0];
        parity_strips_q <= argument_q[11:8];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_rows[4*s +: 4] = slot_rows_q[s];
    assign slot_busy[s] = (state_q != IDLE) & (slot_q == s[2:0]) &
                          ((opcode_q == OPCODE_COEF_WRITE) | (opcode_q == OPCODE_DECODE_BUILD));
  end

  assign slot_valid = slot_valid_q;
  assign data_strips = data_strips_q;
  assign parity_strips = parity_strips_q;

  // engine counters
  // The error count stops at all ones, because a wrapped count would understate the errors.
  assign failed_full = &failed_q;
  assign completed_next = completed_q + 16'd1;
  assign failed_next = failed_q + {15'd0, group_done_error & ~failed_full};

  logic       count_load;
  logic [3:0] count_clk;

  assign count_load = ~rst_sync_n | group_done;

  for (genvar i = 0; i < 4; i++) begin : g_count_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(count_load),
      .test_enable(scan_en),
      .gated_clk(count_clk[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_count
    always_ff @(posedge count_clk[i]) begin
      completed_q[8*i +: 8] <= rst_sync_n ? completed_next[8*i +: 8] : 8'd0;
    end

    always_ff @(posedge count_clk[2+i]) begin
      failed_q[8*i +: 8] <= rst_sync_n ? failed_next[8*i +: 8] : 8'd0;
    end
  end

  // arbitration: builder, then ring command, then sequencer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= mem_request;
    end
  end

  assign mem_grant = grant_q;
  assign builder_access = grant_q & mem_valid;
  assign ring_access = state_q == ACCESS;
  assign seq_grant = ~mem_request & ~grant_q & ~ring_access;
  assign datapath_access = seq_grant & seq_coef_read;

  assign macro_enable = builder_access | ring_access | datapath_access;
  assign macro_write = grant_q ? (mem_valid & mem_write) : (ring_access & (opcode_q == OPCODE_COEF_WRITE));
  assign macro_addr = grant_q ? mem_addr : (ring_access ? {slot_q, index_q} : seq_coef_addr);
  assign macro_wdata = grant_q ? mem_wdata : argument_q;
  assign service_read = (builder_access & ~mem_write) | (ring_access & (opcode_q == OPCODE_COEF_READ));

  // memory enable
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      macro_enable_q <= 1'b0;
    end else begin
      macro_enable_q <= macro_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_write_q <= macro_write;
    macro_addr_q <= macro_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      datapath_read_q <= 1'b0;
      service_read_q <= 1'b0;
      datapath_sample_q <= 1'b0;
      service_sample_q <= 1'b0;
    end else begin
      datapath_read_q <= datapath_access;
      service_read_q <= service_read;
      datapath_sample_q <= datapath_read_q;
      service_sample_q <= service_read_q;
    end
  end

  ece_sram_256x64 u_sram (
    .clk(clk),
    .test_mode(test_mode),
    .enable(macro_enable_q),
    .write(macro_write_q),
    .addr(macro_addr_q),
    .wdata(macro_wdata_q),
    .rdata(macro_rdata)
  );

  // write data and capture registers, gated per byte
  for (genvar i = 0; i < 8; i++) begin : g_byte
    logic wdata_clk;
    logic coef_clk;
    logic service_clk;

    ece_clock_gate u_wdata_gate (
      .clk(clk),
      .enable(macro_write),
      .test_enable(scan_en),
      .gated_clk(wdata_clk)
    );

    ece_clock_gate u_coef_gate (
      .clk(clk),
      .enable(datapath_sample_q),
      .test_enable(scan_en),
      .gated_clk(coef_clk)
    );

    ece_clock_gate u_service_gate (
      .clk(clk),
      .enable(service_sample_q),
      .test_enable(scan_en),
      .gated_clk(service_clk)
    );

    logic [7:0] wdata_byte_q;
    logic [7:0] coef_byte_q;
    logic [7:0] service_byte_q;

    always_ff @(posedge wdata_clk) begin
      wdata_byte_q <= macro_wdata[8*i +: 8];
    end

    always_ff @(posedge coef_clk) begin
      coef_byte_q <= macro_rdata[8*i +: 8];
    end

    always_ff @(posedge service_clk) begin
      service_byte_q <= macro_rdata[8*i +: 8];
    end

    assign macro_wdata_q[8*i +: 8] = wdata_byte_q;
    assign coef_capture_q[8*i +: 8] = coef_byte_q;
    assign service_capture_q[8*i +: 8] = service_byte_q;
  end

  assign coef_word = coef_capture_q;
  assign mem_rdata = service_capture_q;

endmodule
