`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int EXTRA_BITS = 96;
  localparam real SHIFT_PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [6:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [15:0] ring_out_data;
  wire ring_out_frame;

  // test mode holds the resets off and the macros idle
  ec_engine dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .s_axis_tdata(256'd0),
    .s_axis_tuser(10'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .ring_in_data(16'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and polarity from the database walk
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int unknown [CHAINS];

  initial begin : read_chains
    string path;
    int file;
    int chain;
    int count;
    int flip;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, count, flip) == 3) begin
      length[chain] = count;
      inverted[chain] = flip[0];
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] <= 0) begin
        $fatal(1, "chain %0d has no length in %s", k, path);
      end
    end
  end

  // Each shift edge is followed by a sample of scan_out and a new scan_in bit half a period later,
  // so after t edges scan_out holds the bit driven before edge t - length + 1.
  task automatic shift_domain(input bit ring);
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ((k == RING_CHAIN) == ring) begin
        longest = (length[k] > longest) ? length[k] : longest;
      end
    end
    for (int t = 0; t < longest + EXTRA_BITS; t++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int k = 0; k < CHAINS; k++) begin
        if ((k == RING_CHAIN) != ring) begin
          continue;
        end
        if (t >= length[k] && t < length[k] + EXTRA_BITS) begin
          logic expected;
          expected = pattern[k][t - length[k]] ^ inverted[k];
          if ($isunknown(scan_out[k])) begin
            unknown[k]++;
          end else if (scan_out[k] !== expected) begin
            errors[k]++;
          end
        end
        pattern[k].push_back(1'($urandom));
        scan_in[k] = pattern[k][t];
      end
    end
  endtask

  // shift clocks: 25 MHz, ring clock offset so the domains never share an edge
  initial begin : core_clock
    #(SHIFT_PERIOD / 4);
    forever begin
      #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    #(SHIFT_PERIOD / 4 + 7.0);
    forever begin
      #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  initial begin : run
    int failed;
    int seed;
    failed = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] || unknown[k]) begin
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong, %0d unknown", k, length[k], errors[k],
                 EXTRA_BITS, unknown[k]);
        failed++;
      end else begin
        $display("pass chain %0d: length %0d, %0d bits through", k, length[k], EXTRA_BITS);
      end
    end
    if (failed) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
