module ece_lane_array
  import ece_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [63:0]          coef_word,
  input  logic [LANES*8-1:0]   capture_a,
  input  logic [LANES*8-1:0]   capture_b,
  input  logic                 bank_b,
  input  logic                 acc_valid,
  input  logic                 acc_first,
  input  logic                 acc_last,
  input  logic                 hold_shift,
  output logic [LANES*8-1:0]   hold_row0
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;

  wire  [ROWS*64-1:0] group_matrix [GROUPS];
  logic               group_bank_b [GROUPS];
  logic [ROWS-1:0]    group_first [GROUPS];
  logic [ROWS-1:0]    group_last [GROUPS];
  logic [ROWS-1:0]    group_acc_enable [GROUPS];
  logic [ROWS-1:0]    group_hold_enable [GROUPS];

  // coefficient byte, expansion and copies per row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [7:0]  coef_byte_q;
    logic [63:0] matrix;

    always_ff @(posedge clk) begin
      coef_byte_q <= coef_word[8*r +: 8];
    end

    ece_gf_expand u_expand (
      .coef(coef_byte_q),
      .matrix(matrix)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [63:0] copy_q;

      always_ff @(posedge clk) begin
        copy_q <= matrix;
      end

      assign group_matrix[g][64*r +: 64] = copy_q;
    end
  end

  // control replicas, one set per row and group of eight lanes
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic            bank_b_q;
    logic [ROWS-1:0] valid_q;
    logic [ROWS-1:0] first_q;
    logic [ROWS-1:0] last_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_b_q <= 1'b0;
        valid_q <= '0;
        first_q <= '0;
        last_q <= '0;
      end else begin
        bank_b_q <= bank_b;
        valid_q <= {ROWS{acc_valid}};
        first_q <= {ROWS{acc_first}};
        last_q <= {ROWS{acc_last}};
      end
    end

    assign group_bank_b[g] = bank_b_q;
    assign group_first[g] = first_q;
    assign group_last[g] = last_q;
    assign group_acc_enable[g] = valid_q;
    assign group_hold_enable[g] = last_q | {ROWS{hold_shift}};
  end

  // lanes and their clock gates
  for (genvar b = 0; b < LANES; b++) begin : g_lane
    localparam int GROUP = b / GROUP_LANES;

    logic [ROWS-1:0] acc_clk;
    logic [ROWS-1:0] hold_clk;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      ece_clock_gate u_acc_gate (
        .clk(clk),
        .enable(group_acc_enable[GROUP][r]),
        .test_enable(scan_en),
        .gated_clk(acc_clk[r])
      );

      ece_clock_gate u_hold_gate (
        .clk(clk),
        .enable(group_hold_enable[GROUP][r]),
        .test_enable(scan_en),
        .gated_clk(hold_clk[r])
      );
    end

    ece_lane u_lane (
      .clk(clk),
      .acc_clk(acc_clk),
      .hold_clk(hold_clk),
      .capture_a(capture_a[8*b +: 8]),
      .capture_b(capture_b[8*b +: 8]),
      .bank_b(group_bank_b[GROUP]),
      .matrix(group_matrix[GROUP]),
      .first(group_first[GROUP]),
      .last(group_last[GROUP]),
      .hold_row0(hold_row0[8*b +: 8])
    );
  end

endmodule
