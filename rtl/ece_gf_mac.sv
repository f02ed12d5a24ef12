module ece_gf_mac (
  input  logic        acc_clk,
  input  logic        hold_clk,
  input  logic [7:0]  data,
  input  logic [63:0] matrix,
  input  logic        first,
  input  logic        last,
  input  logic [7:0]  hold_in,
  output logic [7:0]  hold_out
);

  logic [7:0] product;
  logic [7:0] sum;
  logic [7:0] acc_q;
  logic [7:0] hold_q;

  // bit-matrix multiply
  always_comb begin
    product = '0;
    for (int j = 0; j < 8; j++) begin
      product = product ^ (matrix[8*j +: 8] & {8{data[j]}});
    end
  end

  assign sum = product ^ (acc_q & {8{~first}});

  always_ff @(posedge acc_clk) begin
    acc_q <= sum;
  end

  // load of the finished sum wins over a shift
  always_ff @(posedge hold_clk) begin
    if (last) begin
      hold_q <= sum;
    end else begin
      hold_q <= hold_in;
    end
  end

  assign hold_out = hold_q;

endmodule
