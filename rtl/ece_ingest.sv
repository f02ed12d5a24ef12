module ece_ingest
  import ece_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [BEAT_BITS-1:0]  s_axis_tdata,
  input  logic [9:0]            s_axis_tuser,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,

  input  logic [SLOTS-1:0]      slot_valid,
  input  logic [4*SLOTS-1:0]    slot_rows,
  input  logic [SLOTS-1:0]      slot_busy,
  input  logic [5:0]            data_strips,
  input  logic [3:0]            parity_strips,

  input  logic [1:0]            bank_drained,
  output logic [1:0]            bank_busy,
  output logic [1:0]            bank_full,

  output logic                  write_valid,
  output logic                  write_bank,
  output logic [7:0]            write_addr,
  output logic [BEAT_BITS-1:0]  write_data,
  output logic                  strip_write,
  output logic [4:0]            strip_position,
  output logic [4:0]            strip_index,
  output logic                  group_start,
  output logic [2:0]            group_slot,
  output logic [3:0]            group_rows,
  output logic                  group_end,
  output logic [5:0]            group_strips,
  output logic                  group_error
);

  localparam int BEAT_WIDTH = BEAT_BITS + 11;

  logic                  tready_q;
  logic                  in_valid_q;
  logic [BEAT_WIDTH-1:0] in_beat_q;
  logic [BEAT_WIDTH-1:0] fifo_entry [2];
  logic                  fifo_read_q;
  logic                  fifo_write_q;
  logic [1:0]            fifo_count_q;

  logic                  in_group_q;
  logic                  bank_q;
  logic [5:0]            position_q;
  logic [2:0]            offset_q;
  logic [4:0]            strip_q;
  logic [1:0]            busy_q;
  logic [1:0]            full_q;

  logic [BEAT_WIDTH-1:0] head;
  logic                  head_valid;
  logic                  head_last;
  logic [1:0]            head_operation;
  logic [2:0]            head_slot;
  logic [4:0]            head_strip;
  logic                  first_beat;
  logic                  bank_free;
  logic                  may_write;
  logic                  take;
  logic                  pop;
  logic                  push;
  logic [1:0]            fifo_count_next;
  logic                  in_valid_next;
  logic                  dropping;
  logic [6:0]            code_strips;
  logic                  strip_outside;
  logic                  strip_changed;
  logic                  early_last;
  logic                  start_error;
  logic [1:0]            start_bank;
  logic [1:0]            end_bank;

  // input register, loads every cycle
  assign in_valid_next = s_axis_tvalid & tready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    in_beat_q <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  // head of the skid fifo, or the input register when it is empty
  assign head = (fifo_count_q != 2'd0) ? fifo_entry[fifo_read_q] : in_beat_q;
  assign head_valid = (fifo_count_q != 2'd0) | in_valid_q;
  assign head_last = head[BEAT_WIDTH-1];
  assign head_operation = head[BEAT_BITS+9:BEAT_BITS+8];
  assign head_slot = head[BEAT_BITS+7:BEAT_BITS+5];
  assign head_strip = head[BEAT_BITS+4:BEAT_BITS];

  // only the first beat of a group waits
  assign first_beat = ~in_group_q;
  assign bank_free = ~busy_q[bank_q] | bank_drained[bank_q];
  assign may_write = in_group_q | (bank_free & ~slot_busy[head_slot]);
  assign take = head_valid & may_write;

  // skid fifo
  assign pop = take & (fifo_count_q != 2'd0);
  assign push = in_valid_q & ~(take & (fifo_count_q == 2'd0));
  assign fifo_count_next = fifo_count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read_q <= 1'b0;
      fifo_write_q <= 1'b0;
      fifo_count_q <= 2'd0;
    end else begin
      fifo_read_q <= fifo_read_q ^ pop;
      fifo_write_q <= fifo_write_q ^ push;
      fifo_count_q <= fifo_count_next;
    end
  end

  // an entry is written only on a push, so that both entries stand idle while beats stream through
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                  write_entry;
    logic [BEAT_WIDTH-1:0] fifo_q;

    assign write_entry = push & (fifo_write_q == e[0]);

    for (genvar i = 0; i < (BEAT_WIDTH + 7) / 8; i++) begin : g_byte
      localparam int LOW = 8 * i;
      localparam int WIDTH = (BEAT_WIDTH - LOW < 8) ? BEAT_WIDTH - LOW : 8;

      logic byte_clk;

      ece_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        fifo_q[LOW +: WIDTH] <= in_beat_q[LOW +: WIDTH];
      end
    end

    assign fifo_entry[e] = fifo_q;
  end

  // ready leaves room for every beat still on its way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ({1'b0, fifo_count_next} + {2'b00, in_valid_next}) <= 3'd1;
    end
  end

  assign s_axis_tready = tready_q;

  // tuser checks
  assign dropping = position_q[5];
  assign code_strips = {1'b0, data_strips} + {3'b000, parity_strips};
  assign strip_outside = {2'b00, head_strip} >= code_strips;
  assign strip_changed = (offset_q != 3'd0) & (head_strip != strip_q);
  assign early_last = head_last & (offset_q != 3'd7);
  assign start_error = (head_operation == OP_INVALID) | ~slot_valid[head_slot];

  // strip and beat counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_group_q <= 1'b0;
      bank_q <= 1'b0;
      position_q <= '0;
      offset_q <= '0;
      strip_q <= '0;
    end else if (take) begin
      if (head_last) begin
        in_group_q <= 1'b0;
        bank_q <= ~bank_q;
        position_q <= '0;
        offset_q <= '0;
      end else begin
        in_group_q <= 1'b1;
        offset_q <= offset_q + 3'd1;
        if ((offset_q == 3'd7) && !dropping) begin
          position_q <= position_q + 6'd1;
        end
      end
      if (offset_q == 3'd0) begin
        strip_q <= head_strip;
      end
    end
  end

  // bank fill and hand-over
  assign start_bank = {bank_q, ~bank_q} & {2{take & first_beat}};
  assign end_bank = {bank_q, ~bank_q} & {2{take & head_last}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      full_q <= '0;
    end else begin
      busy_q <= start_bank | (busy_q & ~bank_drained);
      full_q <= end_bank | (full_q & ~bank_drained);
    end
  end

  assign bank_busy = busy_q;
  assign bank_full = full_q;

  // write and descriptor strobes
  assign write_valid = take & ~dropping;
  assign write_bank = bank_q;
  assign write_addr = {position_q[4:0], offset_q};
  assign write_data = head[BEAT_BITS-1:0];

  assign strip_write = take & ~dropping & (offset_q == 3'd0);
  assign strip_position = position_q[4:0];
  assign strip_index = head_strip;

  assign group_start = take & first_beat;
  assign group_slot = head_slot;
  assign group_rows = slot_valid[head_slot] ? slot_rows[4*head_slot +: 4] : 4'd1;

  assign group_end = take & head_last;
  assign group_strips = dropping ? 6'd32 : position_q + 6'd1;

  assign group_error = take & (strip_outside | strip_changed | early_last | dropping | (first_beat & start_error));

endmodule
