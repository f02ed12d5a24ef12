module ece_gf_expand
  import ece_pkg::*;
(
  input  logic [7:0]  coef,
  output logic [63:0] matrix
);

  logic [7:0] column;

  // column j is coef * x^j
  always_comb begin
    column = coef;
    for (int j = 0; j < 8; j++) begin
      matrix[8*j +: 8] = column;
      column = {column[6:0], 1'b0} ^ (GF_POLY & {8{column[7]}});
    end
  end

endmodule
