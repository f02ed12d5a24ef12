`timescale 1ns/1ps

module ec_engine_tb;
  import ece_tb_pkg::*;
  import ece_tb_runs_pkg::*;

  ece_tb_if bus ();
  wire [8:0] scan_out;

  ec_engine dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .ring_clk(bus.ring_clk),
    .ring_rst_n(bus.ring_rst_n),
    .s_axis_tdata(bus.s_axis_tdata),
    .s_axis_tuser(bus.s_axis_tuser),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tlast(bus.s_axis_tlast),
    .s_axis_tready(bus.s_axis_tready),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tuser(bus.m_axis_tuser),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tready(bus.m_axis_tready),
    .ring_in_data(bus.ring_in_data),
    .ring_in_frame(bus.ring_in_frame),
    .ring_out_data(bus.ring_out_data),
    .ring_out_frame(bus.ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  real core_period = 6.451;
  real core_high;
  real core_low;
  real watchdog_us = 3000.0;
  Runs bench;

  // the core clock follows +period_ns, the ring clock runs at 50 MHz from an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) bus.core_clk = 1'b1;
      #(core_high) bus.core_clk = 1'b0;
    end
  end

  initial begin
    #(3.7);
    forever #(10.0) bus.ring_clk = ~bus.ring_clk;
  end

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us", watchdog_us);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    gf_setup();
    bench = new(bus, test_name, seed, core_period);
    bench.run();
    if (bench.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", bench.failures);
    $finish;
  end

endmodule
