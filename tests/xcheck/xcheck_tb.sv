`timescale 1ns/1ps

module xcheck_tb;

  // core period of the grade, 6.451 ns unless +period_ns gives another
  real core_period = 6.451;
  localparam real RING_PERIOD = 20.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam real RING_RESET_NS = 60.0;
  localparam int CORE_CYCLES_AFTER = 256;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [6:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [15:0] ring_out_data;
  wire ring_out_frame;
  wire [8:0] scan_out;

  // every input known, the east side ready, the ring idle
  ec_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(256'd0),
    .s_axis_tuser(10'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ring_in_data(16'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks, ring offset so that no edges coincide
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2) core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    #3.1;
    forever begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  // Both resets fall from unknown at time 0, ahead of the first clock edge, so that no register or
  // assertion is clocked before a reset has acted. Each is released after its minimum low time.
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit in_core_reset = 1'b0;
  bit in_ring_reset = 1'b0;

  initial begin : resets
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_core_reset = 1'b1;
    in_ring_reset = 1'b1;
    fork
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        in_ring_reset = 1'b0;
        ring_released = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
        in_core_reset = 1'b0;
        core_released = 1'b1;
      end
    join
  end

  int core_samples = 0;
  int ring_samples = 0;
  int unknown = 0;
  int wrong = 0;

  int unknown_samples [string];

  function automatic void expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      if (!unknown_samples.exists(name)) begin
        string bits = "";
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, $sformatf("%b", value[i])};
        end
        unknown_samples[name] = 0;
        $display("%t: %s first unknown, %s", $realtime, name, bits);
      end
      unknown_samples[name]++;
      unknown++;
    end
  endfunction

  function automatic void expect_low(string name, logic [31:0] value);
    if (value !== '0) begin
      if (wrong < 20) begin
        $display("%t: %s is %h during reset", $realtime, name, value);
      end
      wrong++;
    end
  endfunction

  // core outputs: low during reset where the specification says so, known once both resets are released
  always @(negedge core_clk) begin
    if (in_core_reset) begin
      expect_low("s_axis_tready", 32'(s_axis_tready));
      expect_low("m_axis_tvalid", 32'(m_axis_tvalid));
    end
    if (core_released && ring_released) begin
      expect_known("s_axis_tready", 32'(s_axis_tready), 1);
      expect_known("m_axis_tvalid", 32'(m_axis_tvalid), 1);
      expect_known("m_axis_tlast", 32'(m_axis_tlast), 1);
      expect_known("m_axis_tuser", 32'(m_axis_tuser), 7);
      expect_known("scan_out[7:0]", 32'(scan_out[7:0]), 8);
      core_samples++;
    end
  end

  // ring outputs
  always @(negedge ring_clk) begin
    if (in_ring_reset) begin
      expect_low("ring_out_frame", 32'(ring_out_frame));
      expect_low("ring_out_data", 32'(ring_out_data));
    end
    if (core_released && ring_released) begin
      expect_known("ring_out_frame", 32'(ring_out_frame), 1);
      expect_known("ring_out_data", 32'(ring_out_data), 16);
      expect_known("scan_out[8]", 32'(scan_out[8]), 1);
      ring_samples++;
    end
  end

  initial begin : run
    wait (core_released && ring_released);
    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
    #1;
    $display("xcheck: %0d core and %0d ring samples after reset, %0d unknown, %0d not low during reset",
             core_samples, ring_samples, unknown, wrong);
    foreach (unknown_samples[name]) begin
      $display("xcheck: %s unknown in %0d samples", name, unknown_samples[name]);
    end
    if (unknown || wrong) begin
      $error("xcheck failed");
    end else begin
      $display("xcheck: pass");
    end
    $finish;
  end

endmodule
