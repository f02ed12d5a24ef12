module ece_lane
  import ece_pkg::*;
(
  input  logic                 clk,
  input  logic [ROWS-1:0]      acc_clk,
  input  logic [ROWS-1:0]      hold_clk,
  input  logic [7:0]           capture_a,
  input  logic [7:0]           capture_b,
  input  logic                 bank_b,
  input  logic [ROWS*64-1:0]   matrix,
  input  logic [ROWS-1:0]      first,
  input  logic [ROWS-1:0]      last,
  output logic [7:0]           hold_row0
);

  logic [7:0] data_q;
  logic [7:0] hold_chain [ROWS+1];

  // lane data register
  always_ff @(posedge clk) begin
    if (bank_b) begin
      data_q <= capture_b;
    end else begin
      data_q <= capture_a;
    end
  end

  // rows 7 (west) to 0 (east)
  // row 7 keeps its value on a shift, because a row is never read again once it has moved east
  assign hold_chain[ROWS] = hold_chain[ROWS-1];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    ece_gf_mac u_mac (
      .acc_clk(acc_clk[r]),
      .hold_clk(hold_clk[r]),
      .data(data_q),
      .matrix(matrix[64*r +: 64]),
      .first(first[r]),
      .last(last[r]),
      .hold_in(hold_chain[r+1]),
      .hold_out(hold_chain[r])
    );
  end

  assign hold_row0 = hold_chain[0];

endmodule
