module ece_decode_builder (
  input  logic        clk,
  input  logic        rst_sync_n,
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

  // build parameters
  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      src_slot_q <= src_slot;
      dst_slot_q <= dst_slot;
      mask_q <= mask;
      data_strips_q <= data_strips;
      parity_strips_q <= parity_strips;
    end

    if (state_q == SETUP) begin
      code_size_q <= code_size;
      remaining_q <= data_fail;
      parity_fail_q <= parity_fail;
      beyond_q <= |beyond;
      failure_count_q <= failure_count;
    end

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
      factor_q <= mem_rdata;
      pivot_q <= pivot_pick;
    end

    if (state_q == PIVOT && step_q == PIVOT_VALUE) begin
      candidate_q[pivot_q] <= 1'b0;
      remaining_q[column_q] <= 1'b0;
      source_row_q[fill_q] <= pivot_q;
      fill_q <= fill_q + 3'd1;
    end

    if (state_q == PIVOT && step_q == PIVOT_FACTOR) begin
      factor_q <= factor_next;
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

    if (write_issue) begin
      mem_wdata_q <= (state_q == FINAL) ? final_word : eliminated_word;
    end
  end

endmodule
