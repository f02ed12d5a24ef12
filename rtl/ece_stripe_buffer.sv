module ece_stripe_buffer
  import ece_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic                  write_bank,
  input  logic [7:0]            write_addr,
  input  logic [BEAT_BITS-1:0]  write_data,

  input  logic                  strip_write,
  input  logic [4:0]            strip_position,
  input  logic [4:0]            strip_index,
  input  logic                  group_start,
  input  logic [2:0]            group_slot,
  input  logic [3:0]            group_rows,
  input  logic                  group_end,
  input  logic [5:0]            group_strips,
  input  logic                  group_error,
  input  logic [1:0]            bank_busy,
  input  logic [SLOTS-1:0]      slot_busy,

  input  logic                  read_valid,
  input  logic                  read_bank,
  input  logic [7:0]            read_addr,

  output logic [BEAT_BITS-1:0]  capture_a,
  output logic [BEAT_BITS-1:0]  capture_b,

  output logic [1:0][5:0]       desc_strips,
  output logic [1:0][2:0]       desc_slot,
  output logic [1:0][3:0]       desc_rows,
  output logic [1:0]            desc_error,
  output logic [1:0][5*STRIPS-1:0] desc_table
);

  localparam int PAIRS = BEAT_BITS / 64;

  // channel registers, macros and capture registers of each pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic        write_a;
    logic        write_b;
    logic        read_a;
    logic        read_b;
    logic        enable_a_q;
    logic        enable_b_q;
    logic        write_a_q;
    logic        write_b_q;
    logic [7:0]  addr_a_q;
    logic [7:0]  addr_b_q;
    logic [63:0] wdata_q;
    logic        capture_a_enable_q;
    logic        capture_b_enable_q;
    logic [63:0] capture_a_q;
    logic [63:0] capture_b_q;
    logic [63:0] rdata_a;
    logic [63:0] rdata_b;
    logic [7:0]  wdata_clk;
    logic [7:0]  capture_a_clk;
    logic [7:0]  capture_b_clk;

    assign write_a = write_valid & ~write_bank;
    assign write_b = write_valid & write_bank;
    assign read_a = read_valid & ~read_bank;
    assign read_b = read_valid & read_bank;

    // memory enables, cleared by the synchronous reset only
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        enable_a_q <= 1'b0;
        enable_b_q <= 1'b0;
      end else begin
        enable_a_q <= write_a | read_a;
        enable_b_q <= write_b | read_b;
      end
    end

    always_ff @(posedge clk) begin
      write_a_q <= write_a;
      write_b_q <= write_b;
      addr_a_q <= write_a ? write_addr : read_addr;
      addr_b_q <= write_b ? write_addr : read_addr;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_a_enable_q <= 1'b0;
        capture_b_enable_q <= 1'b0;
      end else begin
        capture_a_enable_q <= enable_a_q & ~write_a_q;
        capture_b_enable_q <= enable_b_q & ~write_b_q;
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_byte
      ece_clock_gate u_wdata_gate (
        .clk(clk),
        .enable(write_valid),
        .test_enable(scan_en),
        .gated_clk(wdata_clk[i])
      );

      ece_clock_gate u_capture_a_gate (
        .clk(clk),
        .enable(capture_a_enable_q),
        .test_enable(scan_en),
        .gated_clk(capture_a_clk[i])
      );

      ece_clock_gate u_capture_b_gate (
        .clk(clk),
        .enable(capture_b_enable_q),
        .test_enable(scan_en),
        .gated_clk(capture_b_clk[i])
      );

      logic [7:0] wdata_byte_q;
      logic [7:0] capture_a_byte_q;
      logic [7:0] capture_b_byte_q;

      always_ff @(posedge wdata_clk[i]) begin
        wdata_byte_q <= write_data[64*p + 8*i +: 8];
      end

      always_ff @(posedge capture_a_clk[i]) begin
        capture_a_byte_q <= rdata_a[8*i +: 8];
      end

      always_ff @(posedge capture_b_clk[i]) begin
        capture_b_byte_q <= rdata_b[8*i +: 8];
      end

      assign wdata_q[8*i +: 8] = wdata_byte_q;
      assign capture_a_q[8*i +: 8] = capture_a_byte_q;
      assign capture_b_q[8*i +: 8] = capture_b_byte_q;
    end

    ece_sram_256x64 u_sram_a (
      .clk(clk),
      .test_mode(test_mode),
      .enable(enable_a_q),
      .write(write_a_q),
      .addr(addr_a_q),
      .wdata(wdata_q),
      .rdata(rdata_a)
    );

    ece_sram_256x64 u_sram_b (
      .clk(clk),
      .test_mode(test_mode),
      .enable(enable_b_q),
      .write(write_b_q),
      .addr(addr_b_q),
      .wdata(wdata_q),
      .rdata(rdata_b)
    );

    assign capture_a[64*p +: 64] = capture_a_q;
    assign capture_b[64*p +: 64] = capture_b_q;
  end

  // group descriptors and strip tables, one per bank
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic                start;
    logic                fill;
    logic [5:0]          strips_q;
    logic [2:0]          slot_q;
    logic [3:0]          rows_q;
    logic                error_q;

    assign start = group_start & (write_bank == k[0]);
    assign fill = write_bank == k[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strips_q <= 6'd1;
        slot_q <= '0;
        rows_q <= 4'd1;
        error_q <= 1'b0;
      end else begin
        if (start) begin
          slot_q <= group_slot;
          rows_q <= group_rows;
        end
        if (group_end && fill) begin
          strips_q <= group_strips;
        end
        if (start) begin
          error_q <= group_error;
        end else if (bank_busy[k]) begin
          error_q <= error_q | (group_error & fill) | slot_busy[slot_q];
        end
      end
    end

    // strip table, a clock gate for each entry
    for (genvar s = 0; s < STRIPS; s++) begin : g_entry
      logic       write_entry;
      logic       entry_clk;
      logic [4:0] table_q;

      assign write_entry = strip_write & fill & (strip_position == s[4:0]);

      ece_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        table_q <= strip_index;
      end

      assign desc_table[k][5*s +: 5] = table_q;
    end

    assign desc_strips[k] = strips_q;
    assign desc_slot[k] = slot_q;
    assign desc_rows[k] = rows_q;
    assign desc_error[k] = error_q;
  end

endmodule
