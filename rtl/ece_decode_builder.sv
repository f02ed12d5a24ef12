module ece_decode_builder (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  src_slot,
  input  logic [2:0]  dst_slot,
  input  logic [31:0] mask,
  input  logic [5:0]  data_strips,
  input  logic [3:0]  parity_strips,
  output logic        busy,
  output logic        done,
  output logic        error,
  output logic [3:0]  rows,
  output logic        mem_request,
  input  logic        mem_grant,
  output logic        mem_valid,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  import ece_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    CHECK,
    SCAN,
    GRANT,
    PIVOT,
    SWEEP,
    FINAL
  } state_t;

  // Steps of the pivot and sweep phases. Read data reach mem_rdata four steps after the step that
  // issues the read and stay there for one cycle only, so each word is taken at exactly that step.
  localparam logic [6:0] PIVOT_READ = 7'd1;
  localparam logic [6:0] PIVOT_PICK = 7'd5;
  localparam logic [6:0] PIVOT_VALUE = 7'd6;
  localparam logic [6:0] PIVOT_INVERT = 7'd7;
  localparam logic [6:0] PIVOT_FACTOR = 7'd8;
  localparam logic [6:0] SWEEP_READ_END = 7'd62;
  localparam logic [6:0] SWEEP_WRITE_BEGIN = 7'd5;
  localparam logic [6:0] SWEEP_WRITE_END = 7'd67;
  localparam logic [6:0] SWEEP_LAST = 7'd68;

  // field arithmetic
  function automatic logic [7:0] times_x(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (GF_POLY & {8{value[7]}});
  endfunction

  function automatic logic [7:0] divide_by_x(input logic [7:0] value);
    return {value[0], value[7:1]} ^ ((GF_POLY >> 1) & {8{value[0]}});
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] shifted;
    logic [7:0] product;
    shifted = left;
    product = '0;
    for (int j = 0; j < 8; j++) begin
      product = product ^ (shifted & {8{right[j]}});
      shifted = times_x(shifted);
    end
    return product;
  endfunction

  // inverse of x^k is x^(255-k), so one walk up and one walk down fill the table
  function automatic logic [2047:0] inverse_table();
    logic [7:0] forward;
    logic [7:0] backward;
    logic [2047:0] entries;
    forward = 8'h01;
    backward = 8'h01;
    entries = '0;
    for (int k = 0; k < 255; k++) begin
      entries[8*forward +: 8] = backward;
      forward = times_x(forward);
      backward = divide_by_x(backward);
    end
    return entries;
  endfunction

  localparam logic [2047:0] INVERSE = inverse_table();

  state_t state_q;
  logic [6:0] step_q;
  logic busy_q;
  logic done_q;
  logic error_q;
  logic [3:0] rows_q;
  logic mem_valid_q;
  logic mem_write_q;
  logic [7:0] mem_addr_q;
  logic [63:0] mem_wdata_q;

  logic [2:0] src_slot_q;
  logic [2:0] dst_slot_q;
  logic [31:0] mask_q;
  logic [5:0] data_strips_q;
  logic [3:0] parity_strips_q;
  logic [6:0] code_size_q;
  logic [31:0] remaining_q;
  logic [7:0] parity_fail_q;
  logic beyond_q;
  logic [5:0] failure_count_q;
  logic [3:0] needed_q;
  logic [2:0] fill_q;
  logic [7:0] candidate_q;
  logic from_source_q;
  logic [4:0] column_q;
  logic [2:0] pivot_q;
  logic [2:0] source_row_q [ROWS];
  logic [63:0] factor_q;
  logic [7:0] operand_q;
  logic [7:0] pivot_value_q;
  logic [63:0] word_q;

  logic [6:0] code_size;
  logic [31:0] data_fail;
  logic [31:0] beyond;
  logic [7:0] parity_fail;
  logic [5:0] failure_count;
  logic [5:0] data_count;
  logic check_error;
  logic [2:0] scan_row;
  logic [4:0] column_pick;
  logic pivot_found;
  logic [2:0] pivot_pick;
  logic [7:0] pivot_value;
  logic [7:0] pivot_inverse;
  logic [7:0] product [ROWS];
  logic [63:0] factor_next;
  logic [63:0] eliminated_word;
  logic [63:0] final_word;
  logic sweeping;
  logic read_issue;
  logic write_issue;
  logic [2:0] read_slot;
  logic [4:0] read_index;
  logic [4:0] write_index;
  logic keep_word;

  assign busy = busy_q;
  assign mem_request = busy_q;
  assign done = done_q;
  assign error = error_q;
  assign rows = rows_q;
  assign mem_valid = mem_valid_q;
  assign mem_write = mem_write_q;
  assign mem_addr = mem_addr_q;
  assign mem_wdata = mem_wdata_q;

  // failure classification
  always_comb begin
    code_size = 7'(data_strips_q) + 7'(parity_strips_q);
    failure_count = '0;
    for (int s = 0; s < STRIPS; s++) begin
      data_fail[s] = mask_q[s] && s < data_strips_q;
      beyond[s] = mask_q[s] && s >= code_size;
      failure_count = failure_count + 6'(mask_q[s]);
    end
  end

  assign parity_fail = 8'(mask_q >> data_strips_q);

  always_comb begin
    data_count = '0;
    for (int s = 0; s < STRIPS; s++) begin
      data_count = data_count + 6'(remaining_q[s]);
    end
  end

  assign check_error = failure_count_q == 6'd0 || failure_count_q > 6'(parity_strips_q) || beyond_q || src_slot_q == dst_slot_q;
  assign scan_row = step_q[2:0];

  // pivot column and pivot row, lowest first
  always_comb begin
    column_pick = '0;
    for (int s = STRIPS - 1; s >= 0; s--) begin
      if (remaining_q[s]) begin
        column_pick = 5'(s);
      end
    end
  end

  always_comb begin
    pivot_found = 1'b0;
    pivot_pick = '0;
    for (int q = ROWS - 1; q >= 0; q--) begin
      if (candidate_q[q] && mem_rdata[8*q +: 8] != 8'h00) begin
        pivot_found = 1'b1;
        pivot_pick = 3'(q);
      end
    end
  end

  assign pivot_value = factor_q[8*pivot_q +: 8];
  assign pivot_inverse = INVERSE[8*pivot_value_q +: 8];

  // eight multipliers on the common operand
  always_comb begin
    for (int q = 0; q < ROWS; q++) begin
      product[q] = gf_multiply(factor_q[8*q +: 8], operand_q);
      factor_next[8*q +: 8] = (3'(q) == pivot_q) ? operand_q : product[q];
      eliminated_word[8*q +: 8] = ((3'(q) == pivot_q) ? 8'h00 : word_q[8*q +: 8]) ^ product[q];
    end
  end

  // output rows of the final pass
  assign write_index = step_q[5:1] - 5'd2;
  assign keep_word = !mask_q[write_index] && 7'(write_index) < code_size_q;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      final_word[8*r +: 8] = word_q[8*source_row_q[r] +: 8] & {8{keep_word && 6'(r) < failure_count_q}};
    end
  end

  // memory schedule: reads on even steps, writes on odd steps
  assign sweeping = state_q == SWEEP || state_q == FINAL;
  assign read_issue = (state_q == PIVOT && step_q == PIVOT_READ) || (sweeping && !step_q[0] && step_q <= SWEEP_READ_END);
  assign write_issue = sweeping && step_q[0] && step_q >= SWEEP_WRITE_BEGIN && step_q <= SWEEP_WRITE_END;
  // The first pass reads the source slot and writes the destination, which saves a separate copy pass.
  assign read_slot = from_source_q ? src_slot_q : dst_slot_q;
  assign read_index = (state_q == PIVOT) ? column_q : step_q[5:1];

  // control
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
      step_q <= '0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      rows_q <= '0;
      mem_valid_q <= 1'b0;
      mem_write_q <= 1'b0;
    end else begin
      step_q <= step_q + 7'd1;
      done_q <= 1'b0;
      mem_valid_q <= read_issue || write_issue;
      mem_write_q <= write_issue;

      case (state_q)
        IDLE: begin
          step_q <= '0;
          if (start) begin
            state_q <= SETUP;
            busy_q <= 1'b1;
          end
        end

        SETUP: begin
          state_q <= CHECK;
        end

        CHECK: begin
          step_q <= '0;
          if (check_error) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            error_q <= 1'b1;
            rows_q <= '0;
          end else begin
            state_q <= SCAN;
          end
        end

        SCAN: begin
          if (scan_row == 3'd7) begin
            state_q <= GRANT;
          end
        end

        GRANT: begin
          step_q <= '0;
          if (mem_grant) begin
            state_q <= (remaining_q != '0) ? PIVOT : FINAL;
          end
        end

        PIVOT: begin
          if (step_q == PIVOT_PICK && !pivot_found) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            error_q <= 1'b1;
            rows_q <= '0;
          end else if (step_q == PIVOT_FACTOR) begin
            state_q <= SWEEP;
            step_q <= '0;
          end
        end

        SWEEP: begin
          if (step_q == SWEEP_LAST) begin
            state_q <= (remaining_q != '0) ? PIVOT : FINAL;
            step_q <= '0;
          end
        end

        FINAL: begin
          if (step_q == SWEEP_LAST) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            error_q <= 1'b0;
            rows_q <= failure_count_q[3:0];
          end
        end
      endcase
    end
  end

  // clock gates of the registers that load in one state or step
  localparam int START_GATES = 7;
  localparam int SETUP_GATES = 3;
  localparam int REMAINING_GATES = 4;
  localparam int FACTOR_GATES = 8;
  localparam int WDATA_GATES = 8;

  logic                       start_load;
  logic                       setup_load;
  logic                       remaining_load;
  logic                       factor_load;
  logic [START_GATES-1:0]     start_clk;
  logic [SETUP_GATES-1:0]     setup_clk;
  logic [REMAINING_GATES-1:0] remaining_clk;
  logic [FACTOR_GATES-1:0]    factor_clk;
  logic [WDATA_GATES-1:0]     wdata_clk;

  assign start_load = (state_q == IDLE) & start;
  assign setup_load = state_q == SETUP;
  assign remaining_load = setup_load | ((state_q == PIVOT) & (step_q == PIVOT_VALUE));
  assign factor_load = (state_q == PIVOT) & ((step_q == PIVOT_PICK) | (step_q == PIVOT_FACTOR));

  for (genvar i = 0; i < START_GATES; i++) begin : g_start_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(start_load),
      .test_enable(scan_en),
      .gated_clk(start_clk[i])
    );
  end

  for (genvar i = 0; i < SETUP_GATES; i++) begin : g_setup_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(setup_load),
      .test_enable(scan_en),
      .gated_clk(setup_clk[i])
    );
  end

  for (genvar i = 0; i < REMAINING_GATES; i++) begin : g_remaining_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(remaining_load),
      .test_enable(scan_en),
      .gated_clk(remaining_clk[i])
    );
  end

  for (genvar i = 0; i < FACTOR_GATES; i++) begin : g_factor_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(factor_load),
      .test_enable(scan_en),
      .gated_clk(factor_clk[i])
    );
  end

  for (genvar i = 0; i < WDATA_GATES; i++) begin : g_wdata_gate
    ece_clock_gate u_gate (
      .clk(clk),
      .enable(write_issue),
      .test_enable(scan_en),
      .gated_clk(wdata_clk[i])
    );
  end

  // build parameters
  for (genvar i = 0; i < 4; i++) begin : g_mask
    always_ff @(posedge start_clk[i]) begin
      mask_q[8*i +: 8] <= mask[8*i +: 8];
    end
  end

  always_ff @(posedge start_clk[4]) begin
    src_slot_q <= src_slot;
    dst_slot_q <= dst_slot;
  end

  always_ff @(posedge start_clk[5]) begin
    data_strips_q <= data_strips;
  end

  always_ff @(posedge start_clk[6]) begin
    parity_strips_q <= parity_strips;
  end

  // failure classification
  always_ff @(posedge setup_clk[0]) begin
    code_size_q <= code_size;
    beyond_q <= |beyond;
  end

  always_ff @(posedge setup_clk[1]) begin
    parity_fail_q <= parity_fail;
  end

  always_ff @(posedge setup_clk[2]) begin
    failure_count_q <= failure_count;
  end

  // columns still to pivot, cleared one by one
  for (genvar i = 0; i < REMAINING_GATES; i++) begin : g_remaining
    always_ff @(posedge remaining_clk[i]) begin
      for (int b = 8 * i; b < 8 * i + 8; b++) begin
        remaining_q[b] <= setup_load ? data_fail[b] : remaining_q[b] & (column_q != 5'(b));
      end
    end
  end

  // pivot row factors
  for (genvar i = 0; i < FACTOR_GATES; i++) begin : g_factor
    always_ff @(posedge factor_clk[i]) begin
      factor_q[8*i +: 8] <= (step_q == PIVOT_PICK) ? mem_rdata[8*i +: 8] : factor_next[8*i +: 8];
    end
  end

  // memory write data
  for (genvar i = 0; i < WDATA_GATES; i++) begin : g_wdata
    always_ff @(posedge wdata_clk[i]) begin
      mem_wdata_q[8*i +: 8] <= (state_q == FINAL) ? final_word[8*i +: 8] : eliminated_word[8*i +: 8];
    end
  end

  // search and pivot registers
  always_ff @(posedge clk) begin
    if (state_q == CHECK) begin
      needed_q <= data_count[3:0];
      fill_q <= data_count[2:0];
      candidate_q <= '0;
      from_source_q <= 1'b1;
    end

    // failed parities take the rows after the data rows, the first surviving parities serve as pivots
    if (state_q == SCAN) begin
      if (parity_fail_q[scan_row]) begin
        source_row_q[fill_q] <= scan_row;
        fill_q <= fill_q + 3'd1;
      end else if (needed_q != 4'd0) begin
        candidate_q[scan_row] <= 1'b1;
        needed_q <= needed_q - 4'd1;
      end
    end

    if (state_q == GRANT) begin
      fill_q <= '0;
    end

    if (state_q == PIVOT && step_q == 7'd0) begin
      column_q <= column_pick;
    end

    if (state_q == PIVOT && step_q == PIVOT_PICK) begin
      pivot_q <= pivot_pick;
    end

    if (state_q == PIVOT && step_q == PIVOT_VALUE) begin
      candidate_q[pivot_q] <= 1'b0;
      source_row_q[fill_q] <= pivot_q;
      fill_q <= fill_q + 3'd1;
    end

    if (state_q == SWEEP && step_q == SWEEP_LAST) begin
      from_source_q <= 1'b0;
    end
  end

  // word pipeline
  always_ff @(posedge clk) begin
    word_q <= mem_rdata;

    if (state_q == SWEEP) begin
      operand_q <= mem_rdata[8*pivot_q +: 8];
    end else if (state_q == PIVOT && step_q == PIVOT_INVERT) begin
      operand_q <= pivot_inverse;
    end

    // the table has an input register of its own to keep it off the multiplier operand fanout
    pivot_value_q <= pivot_value;

    if (read_issue) begin
      mem_addr_q <= {read_slot, read_index};
    end else if (write_issue) begin
      mem_addr_q <= {dst_slot_q, write_index};
    end
  end

endmodule
