// The kit's model of this clock gate takes its inputs through the delayed nets of its timing
// checks, which Verilator leaves undriven. This model follows the cell's Liberty function
// instead: the latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire GATE,
  input wire CLK,
  input wire SCE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
