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
  localparam int ENTRY_WIDTH = BEAT_WIDTH + 1;

  logic                  tready_q;
  logic                  in_valid_q;
  logic [BEAT_WIDTH-1:0] in_beat_q;
  logic [ENTRY_WIDTH-1:0] fifo_entry [2];
  logic [3:0]            entry_rows [2];
  logic [1:0]            entry_slot_valid;
  logic [1:0]            entry_wait;
  logic [1:0]            entry_stale;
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

  logic [2:0]            in_slot;
  logic [4:0]            in_strip;
  logic                  in_outside;
  logic [ENTRY_WIDTH-1:0] in_entry;

  logic [ENTRY_WIDTH-1:0] head;
  logic                  head_valid;
  logic                  head_outside;
  logic                  head_wait;
  logic                  head_stale;
  logic [3:0]            head_rows;
  logic                  head_slot_valid;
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

  // Each beat takes its geometry check, and a first beat its slot's row count and validity, in the
  // cycle after the edge that accepts it, because a first beat can wait for a bank while the slot
  // table changes. A command on the slot that is running then holds the first beat and lends it the
  // slot as the command leaves it, and one that the core takes later marks the group in error.
  assign in_slot = in_beat_q[BEAT_BITS+7:BEAT_BITS+5];
  assign in_strip = in_beat_q[BEAT_BITS+4:BEAT_BITS];
  assign code_strips = {1'b0, data_strips} + {3'b000, parity_strips};
  assign in_outside = {2'b00, in_strip} >= code_strips;
  assign in_entry = {in_outside, in_beat_q};

  // head of the skid fifo, or the input register when it is empty
  assign head = (fifo_count_q != 2'd0) ? fifo_entry[fifo_read_q] : in_entry;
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
    logic                   write_entry;
    logic [ENTRY_WIDTH-1:0] fifo_q;
    logic [2:0]             entry_slot;
    logic [3:0]             rows_q;
    logic                   slot_valid_q;
    logic                   wait_q;
    logic                   stale_q;

    assign write_entry = push & (fifo_write_q == e[0]);

    for (genvar i = 0; i < (ENTRY_WIDTH + 7) / 8; i++) begin : g_byte
      localparam int LOW = 8 * i;
      localparam int WIDTH = (ENTRY_WIDTH - LOW < 8) ? ENTRY_WIDTH - LOW : 8;

      logic byte_clk;

      ece_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        fifo_q[LOW +: WIDTH] <= in_entry[LOW +: WIDTH];
      end
    end

    // slot state of the entry
    assign entry_slot = fifo_q[BEAT_BITS+7:BEAT_BITS+5];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rows_q <= 4'd1;
        slot_valid_q <= 1'b0;
        wait_q <= 1'b0;
        stale_q <= 1'b0;
      end else if (write_entry) begin
        rows_q <= slot_rows[4*in_slot +: 4];
        slot_valid_q <= slot_valid[in_slot];
        wait_q <= slot_busy[in_slot];
        stale_q <= 1'b0;
      end else begin
        if (wait_q && !slot_busy[entry_slot]) begin
          rows_q <= slot_rows[4*entry_slot +: 4];
          slot_valid_q <= slot_valid[entry_slot];
          wait_q <= 1'b0;
        end
        stale_q <= stale_q | (~wait_q & slot_busy[entry_slot]);
      end
    end

    assign fifo_entry[e] = fifo_q;
    assign entry_rows[e] = rows_q;
    assign entry_slot_valid[e] = slot_valid_q;
    assign entry_wait[e] = wait_q;
    assign entry_stale[e] = stale_q;
  end

  // slot state of the head; a head that waits on a command reads the table once the command has ended
  assign head_outside = head[ENTRY_WIDTH-1];
  assign head_wait = (fifo_count_q != 2'd0) ? entry_wait[fifo_read_q] : 1'b1;
  assign head_stale = (fifo_count_q != 2'd0) & entry_stale[fifo_read_q];
  assign head_rows = head_wait ? slot_rows[4*head_slot +: 4] : entry_rows[fifo_read_q];
  assign head_slot_valid = head_wait ? slot_valid[head_slot] : entry_slot_valid[fifo_read_q];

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
  assign strip_changed = (offset_q != 3'd0) & (head_strip != strip_q);
  assign early_last = head_last & (offset_q != 3'd7);
  assign start_error = (head_operation == OP_INVALID) | ~head_slot_valid | head_stale;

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
  assign group_rows = head_slot_valid ? head_rows : 4'd1;

  assign group_end = take & head_last;
  assign group_strips = dropping ? 6'd32 : position_q + 6'd1;

  assign group_error = take & (head_outside | strip_changed | early_last | dropping | (first_beat & start_error));

endmodule
