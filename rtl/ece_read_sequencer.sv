module ece_read_sequencer
  import ece_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [1:0]                bank_busy,
  input  logic [1:0]                bank_full,
  output logic [1:0]                bank_drained,

  input  logic [1:0][5:0]           desc_strips,
  input  logic [1:0][2:0]           desc_slot,
  input  logic [1:0][3:0]           desc_rows,
  input  logic [1:0]                desc_error,
  input  logic [1:0][5*STRIPS-1:0]  desc_table,

  input  logic                      seq_grant,
  input  logic                      hold_shift,
  input  logic [2:0]                queue_count,

  output logic                      read_valid,
  output logic                      read_bank,
  output logic [7:0]                read_addr,
  output logic                      coef_read,
  output logic [7:0]                coef_addr,

  output logic                      bank_b,
  output logic                      acc_valid,
  output logic                      acc_first,
  output logic                      acc_last,

  output logic                      load_valid,
  output logic [3:0]                load_rows,
  output logic [2:0]                load_offset,
  output logic                      load_error,
  output logic                      load_group_last
);

  logic        bank_q;
  logic [4:0]  position_q;
  logic [2:0]  offset_q;
  logic        coef_ready_q;
  logic [3:0]  gap_q;
  logic [3:0]  rows_owed_q;
  logic [1:0]  drained_q;

  logic [5:0]  strips;
  logic [3:0]  rows;
  logic        last_position;
  logic        final_read;
  logic [4:0]  owed_total;
  logic        throttle_open;
  logic        issue;
  logic        next_bank;
  logic [4:0]  next_position;
  logic [2:0]  next_offset;
  logic        next_known;
  logic        prefetch;
  logic [5*STRIPS-1:0] table_current;
  logic [4:0]  other_first_strip;
  logic [4:0]  position_after;
  logic [7:0]  coef_within;
  logic [7:0]  coef_restart;
  logic [7:0]  coef_following;

  // flags that travel with a read
  logic        issue_valid_q;
  logic        issue_bank_q;
  logic        issue_first_q;
  logic        issue_last_q;
  logic [3:0]  issue_rows_q;
  logic [2:0]  issue_offset_q;
  logic        issue_error_q;
  logic        s0_valid_q;
  logic        s0_bank_q;
  logic        s0_first_q;
  logic        s0_last_q;
  logic [3:0]  s0_rows_q;
  logic [2:0]  s0_offset_q;
  logic        s0_error_q;
  logic        s1_valid_q;
  logic        s1_first_q;
  logic        s1_last_q;
  logic [3:0]  s1_rows_q;
  logic [2:0]  s1_offset_q;
  logic        s1_error_q;
  logic        s2_load_q;
  logic [3:0]  s2_rows_q;
  logic [2:0]  s2_offset_q;
  logic        s2_error_q;

  // current group
  assign strips = desc_strips[bank_q];
  assign rows = desc_rows[bank_q];
  assign last_position = {1'b0, position_q} == strips - 6'd1;
  assign final_read = last_position & (offset_q == 3'd7);

  // throttle on the last read of an offset
  assign owed_total = {1'b0, rows_owed_q} + {2'b00, queue_count};
  assign throttle_open = ~last_position | ((gap_q == 4'd0) & (owed_total <= 5'(QUEUE_DEPTH)));

  assign issue = bank_full[bank_q] & coef_ready_q & seq_grant & throttle_open;

  // offset-major order: position, then offset, then the other bank
  assign next_bank = bank_q ^ final_read;
  assign next_position = last_position ? 5'd0 : position_after;
  assign next_offset = final_read ? 3'd0 : (last_position ? offset_q + 3'd1 : offset_q);
  assign next_known = ~final_read | bank_busy[~bank_q];

  // coefficient of the next read, or position 0 of a waiting group when idle
  // the three candidates come from registers so that the late issue decision only selects
  assign prefetch = ~coef_ready_q & bank_busy[bank_q] & seq_grant;
  assign table_current = desc_table[bank_q];
  assign other_first_strip = desc_table[~bank_q][4:0];
  assign position_after = position_q + 5'd1;
  assign coef_within = {desc_slot[bank_q], table_current[5*position_after +: 5]};
  assign coef_restart = {desc_slot[bank_q], table_current[4:0]};
  assign coef_following = {desc_slot[~bank_q], other_first_strip};
  assign coef_read = (issue & next_known) | prefetch;

  always_comb begin
    if (issue && final_read) begin
      coef_addr = coef_following;
    end else if (issue && !last_position) begin
      coef_addr = coef_within;
    end else begin
      coef_addr = coef_restart;
    end
  end

  assign read_valid = issue;
  assign read_bank = bank_q;
  assign read_addr = {position_q, offset_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
      position_q <= '0;
      offset_q <= '0;
      coef_ready_q <= 1'b0;
    end else if (issue) begin
      bank_q <= next_bank;
      position_q <= next_position;
      offset_q <= next_offset;
      coef_ready_q <= next_known;
    end else if (prefetch) begin
      coef_ready_q <= 1'b1;
    end
  end

  // spacing of last reads and rows still owed by the hold chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= '0;
      rows_owed_q <= '0;
    end else begin
      if (issue && last_position) begin
        gap_q <= rows - 4'd1;
      end else if (gap_q != 4'd0) begin
        gap_q <= gap_q - 4'd1;
      end
      rows_owed_q <= rows_owed_q + ((issue && last_position) ? rows : 4'd0) - {3'b000, hold_shift};
    end
  end

  // bank drained when its last read address is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_q <= '0;
    end else begin
      drained_q <= {bank_q, ~bank_q} & {2{issue & final_read}};
    end
  end

  assign bank_drained = drained_q;

  // read pipeline flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      s0_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_load_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      s0_valid_q <= issue_valid_q;
      s1_valid_q <= s0_valid_q;
      s2_load_q <= s1_valid_q & s1_last_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank_q <= bank_q;
    issue_first_q <= position_q == 5'd0;
    issue_last_q <= last_position;
    issue_rows_q <= rows;
    issue_offset_q <= offset_q;
    issue_error_q <= desc_error[bank_q];
    s0_bank_q <= issue_bank_q;
    s0_first_q <= issue_first_q;
    s0_last_q <= issue_last_q;
    s0_rows_q <= issue_rows_q;
    s0_offset_q <= issue_offset_q;
    s0_error_q <= issue_error_q;
    s1_first_q <= s0_first_q;
    s1_last_q <= s0_last_q;
    s1_rows_q <= s0_rows_q;
    s1_offset_q <= s0_offset_q;
    s1_error_q <= s0_error_q;
    s2_rows_q <= s1_rows_q;
    s2_offset_q <= s1_offset_q;
    s2_error_q <= s1_error_q;
  end

  assign bank_b = s0_bank_q;
  assign acc_valid = s1_valid_q;
  assign acc_first = s1_first_q;
  assign acc_last = s1_valid_q & s1_last_q;

  assign load_valid = s2_load_q;
  assign load_rows = s2_rows_q;
  assign load_offset = s2_offset_q;
  assign load_error = s2_error_q;
  assign load_group_last = s2_offset_q == 3'd7;

endmodule
