module ece_output
  import ece_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_valid,
  input  logic [3:0]            load_rows,
  input  logic [2:0]            load_offset,
  input  logic                  load_error,
  input  logic                  load_group_last,
  input  logic [BEAT_BITS-1:0]  hold_row0,
  output logic                  hold_shift,
  output logic [2:0]            queue_count,

  output logic [BEAT_BITS-1:0]  m_axis_tdata,
  output logic [6:0]            m_axis_tuser,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,

  output logic                  group_done,
  output logic                  group_done_error
);

  localparam int ENTRY_WIDTH = BEAT_BITS + 8;

  logic [3:0]             chain_count_q;
  logic [2:0]             chain_row_q;
  logic [3:0]             chain_rows_q;
  logic [2:0]             chain_offset_q;
  logic                   chain_error_q;
  logic                   chain_group_last_q;

  logic [ENTRY_WIDTH-1:0] queue_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_select_q;
  logic [QUEUE_DEPTH-1:0] read_select_q;
  logic [2:0]             count_q;

  logic [BEAT_BITS-1:0]   port_data_q;
  logic [6:0]             port_user_q;
  logic                   port_valid_q;
  logic                   port_last_q;
  logic                   done_q;
  logic                   done_error_q;

  logic                   shift;
  logic                   chain_last;
  logic [ENTRY_WIDTH-1:0] chain_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   from_queue;
  logic                   port_load;
  logic                   port_take;
  logic [ENTRY_WIDTH-1:0] port_entry;

  // hold chain moves on registered state only
  assign shift = (chain_count_q != 4'd0) & (count_q != 3'(QUEUE_DEPTH));
  assign chain_last = chain_group_last_q & ({1'b0, chain_row_q} == chain_rows_q - 4'd1);
  assign chain_entry = {chain_last, chain_error_q, chain_offset_q, chain_row_q, hold_row0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_count_q <= '0;
      chain_row_q <= '0;
      chain_rows_q <= '0;
      chain_offset_q <= '0;
      chain_error_q <= 1'b0;
      chain_group_last_q <= 1'b0;
    end else if (load_valid) begin
      chain_count_q <= load_rows;
      chain_row_q <= '0;
      chain_rows_q <= load_rows;
      chain_offset_q <= load_offset;
      chain_error_q <= load_error;
      chain_group_last_q <= load_group_last;
    end else if (shift) begin
      chain_count_q <= chain_count_q - 4'd1;
      chain_row_q <= chain_row_q + 3'd1;
    end
  end

  assign hold_shift = shift;

  // queue, written on every shift
  // the pointers are one-hot rings, so that every register state selects a defined entry
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                   write_entry;
    logic [ENTRY_WIDTH-1:0] queue_q;

    assign write_entry = shift & write_select_q[e];

    for (genvar i = 0; i < ENTRY_WIDTH / 8; i++) begin : g_byte
      logic byte_clk;

      ece_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        queue_q[8*i +: 8] <= chain_entry[8*i +: 8];
      end
    end

    assign queue_entry[e] = queue_q;
  end

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_entry = head_entry | ({ENTRY_WIDTH{read_select_q[e]}} & queue_entry[e]);
    end
  end

  // east port register, loaded straight from m_axis_tready
  assign from_queue = count_q != 3'd0;
  assign port_load = m_axis_tready | ~port_valid_q;
  assign port_take = port_load & (from_queue | shift);
  assign port_entry = from_queue ? head_entry : chain_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= QUEUE_DEPTH'(1);
      read_select_q <= QUEUE_DEPTH'(1);
      count_q <= '0;
    end else begin
      if (shift) begin
        write_select_q <= {write_select_q[QUEUE_DEPTH-2:0], write_select_q[QUEUE_DEPTH-1]};
      end
      if (port_take) begin
        read_select_q <= {read_select_q[QUEUE_DEPTH-2:0], read_select_q[QUEUE_DEPTH-1]};
      end
      count_q <= count_q + {2'b00, shift} - {2'b00, port_take};
    end
  end

  assign queue_count = count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_user_q <= '0;
      port_last_q <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= from_queue | shift;
      port_user_q <= port_entry[BEAT_BITS +: 7];
      port_last_q <= port_entry[ENTRY_WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data_q <= port_entry[BEAT_BITS-1:0];
    end
  end

  assign m_axis_tdata = port_data_q;
  assign m_axis_tuser = port_user_q;
  assign m_axis_tvalid = port_valid_q;
  assign m_axis_tlast = port_last_q;

  // completed groups for the engine counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      done_error_q <= 1'b0;
    end else begin
      done_q <= port_valid_q & m_axis_tready & port_last_q;
      done_error_q <= port_user_q[6];
    end
  end

  assign group_done = done_q;
  assign group_done_error = done_error_q;

  // latency of row 0, counted in edges from the sampling edge of the last read
  logic       row0_pending_q;
  logic       row0_stalled_q;
  logic [3:0] row0_age_q;
  logic       back_pressure;

  assign back_pressure = from_queue | ~port_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_pending_q <= 1'b0;
      row0_stalled_q <= 1'b0;
      row0_age_q <= '0;
    end else if (load_valid) begin
      row0_pending_q <= 1'b1;
      row0_stalled_q <= 1'b0;
      row0_age_q <= 4'd3;
    end else if (row0_pending_q) begin
      row0_pending_q <= ~(shift & (chain_row_q == 3'd0));
      row0_stalled_q <= row0_stalled_q | back_pressure;
      row0_age_q <= row0_age_q + 4'd1;
    end
  end

  // the bound holds only while m_axis_tready stays high
  latency_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !row0_pending_q || row0_stalled_q || back_pressure || (row0_age_q <= 4'd8));

endmodule
