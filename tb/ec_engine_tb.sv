`timescale 1ns/1ps

// The class code of the bench writes the inputs it wants into the interface, and processes of
// this module copy them to the design. The design must never read a member that class code has
// written through a virtual interface, because the simulator that runs the bench for sign-off
// (Verilator 5.046) does not always evaluate continuous logic again after such a write. Its
// project tracks this class of fault in the threads "Virtual interface assign from class task
// generates no trace dumps and doesn't trigger assign statements", "Fix: class assignment to
// virtual interface not propagating" and "Fix missing trigger when a virtual-interface task
// writes a member". On the flattened netlist it left the ring node's hop decrement at an old
// value. Port inputs are copied 1 ps after the falling edge of their clock, on which the bench
// writes them, and the resets when the bench posts a change to reset_changes, so that each
// reset edge keeps its time. The bench reads the resets back as the design sees them.
module ec_engine_tb;
  import ece_tb_pkg::*;
  import ece_tb_runs_pkg::*;

  ece_tb_if bus ();
  wire [8:0] scan_out;

  // inputs of the design
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [9:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  mailbox #(bit) reset_changes = new();

  always @(negedge bus.core_clk) begin
    #(0.001);
    s_axis_tdata = bus.s_axis_tdata;
    s_axis_tuser = bus.s_axis_tuser;
    s_axis_tvalid = bus.s_axis_tvalid;
    s_axis_tlast = bus.s_axis_tlast;
    m_axis_tready = bus.m_axis_tready;
  end

  always @(negedge bus.ring_clk) begin
    #(0.001);
    ring_in_data = bus.ring_in_data;
    ring_in_frame = bus.ring_in_frame;
  end

  // A reset edge that falls on a clock edge takes effect after that clock edge, in the design
  // and in the bench's own view of the reset alike.
  initial begin
    bit change;
    forever begin
      reset_changes.get(change);
      core_rst_n <= bus.core_rst_n_request;
      ring_rst_n <= bus.ring_rst_n_request;
      bus.core_rst_n <= bus.core_rst_n_request;
      bus.ring_rst_n <= bus.ring_rst_n_request;
    end
  end

  ec_engine dut (
    .core_clk(bus.core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(bus.ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(bus.s_axis_tready),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tuser(bus.m_axis_tuser),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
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

  // The malformed run fills the 16-bit error count at eight cycles a group, which takes about
  // 3.5 ms, so its watchdog is longer.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "malformed")
      watchdog_us = 6000.0;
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
    bench = new(bus, reset_changes, test_name, seed, core_period);
    bench.run();
    if (bench.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", bench.failures);
    $finish;
  end

endmodule
