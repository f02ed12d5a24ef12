module ece_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // the synchronous form samples the reset pin like data, so a reset asserted near an edge acts only at a later edge
  if (ASYNC_ASSERT) begin : g_async
    ece_sync u_sync (
      .clk(clk),
      .rst_n(rst_in_n),
      .d(1'b1),
      .q(released)
    );
  end else begin : g_sync
    ece_sync u_sync (
      .clk(clk),
      .rst_n(1'b1),
      .d(rst_in_n),
      .q(released)
    );
  end

  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
