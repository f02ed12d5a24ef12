package ece_tb_pkg;

  localparam int MAX_GROUPS = 1 << 17;

  localparam int STRIPS = 32;
  localparam int ROWS = 8;
  localparam int SLOTS = 8;
  localparam int OFFSETS = 8;
  localparam int STRIP_BYTES = 256;

  // operations in s_axis_tuser[9:8]
  localparam int OP_ENCODE = 0;
  localparam int OP_DELTA = 1;
  localparam int OP_REBUILD = 2;
  localparam int OP_INVALID = 3;

  // ring register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;
  localparam logic [7:0] REG_TAG = 8'h03;
  localparam logic [7:0] REG_ARG0 = 8'h04;
  localparam logic [7:0] REG_ANSWER0 = 8'h08;
  localparam logic [7:0] REG_ANSWER_TAG = 8'h0c;
  localparam logic [7:0] REG_SCRATCH = 8'h0d;

  localparam logic [15:0] ID_VALUE = 16'hec02;

  // engine counters of ENGINE_READ
  localparam int COUNT_MASK = 16'hffff;

  // STATUS bits
  localparam int ST_CORE_IN_RESET = 0;
  localparam int ST_RESET_SEEN = 1;
  localparam int ST_CMD_PENDING = 2;
  localparam int ST_ANS_VALID = 3;
  localparam int ST_ANS_ERROR = 4;
  localparam int ST_CMD_ABORTED = 5;

  // frame status
  localparam logic [1:0] RING_NONE = 2'd0;
  localparam logic [1:0] RING_ACCEPTED = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;

  // core command opcodes
  localparam logic [3:0] CMD_COEF_WRITE = 4'h1;
  localparam logic [3:0] CMD_COEF_READ = 4'h2;
  localparam logic [3:0] CMD_SLOT_WRITE = 4'h3;
  localparam logic [3:0] CMD_SLOT_READ = 4'h4;
  localparam logic [3:0] CMD_GEOMETRY_WRITE = 4'h5;
  localparam logic [3:0] CMD_GEOMETRY_READ = 4'h6;
  localparam logic [3:0] CMD_DECODE_BUILD = 4'h7;
  localparam logic [3:0] CMD_ENGINE_READ = 4'h8;

  typedef struct {
    logic [255:0] data;
    logic [9:0] user;
    bit last;
    int gap;
    int group;
  } source_beat_t;

  typedef struct {
    logic [255:0] data;
    int row;
    int offset;
    bit last;
    int error;
    int group;
  } expected_beat_t;

  // error bit of an expected beat
  localparam int CLEAR = 0;
  localparam int SET = 1;
  localparam int EITHER = 2;

  // east ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_LOW = 3;
  localparam int READY_BURSTS = 4;

  typedef struct packed {
    logic frame;
    logic [15:0] data;
    logic mark;
  } ring_word_t;

  typedef struct {
    logic frame;
    logic [15:0] data;
    bit lost;
  } ring_reply_t;

  // field arithmetic, built from the bit-matrix definition
  logic [7:0] gf_product [65536];
  logic [7:0] gf_inverse [256];

  function automatic logic [7:0] gf_times_x(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] gf_matrix_multiply(logic [7:0] coefficient, logic [7:0] value);
    logic [7:0] column;
    logic [7:0] product;
    column = coefficient;
    product = 8'h00;
    for (int j = 0; j < 8; j++) begin
      if (value[j])
        product ^= column;
      column = gf_times_x(column);
    end
    return product;
  endfunction

  function automatic void gf_setup();
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 256; b++)
        gf_product[a * 256 + b] = gf_matrix_multiply(8'(a), 8'(b));
    gf_inverse[0] = 8'h00;
    for (int a = 1; a < 256; a++)
      for (int b = 1; b < 256; b++)
        if (gf_product[a * 256 + b] == 8'h01)
          gf_inverse[a] = 8'(b);
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    return gf_product[{a, b}];
  endfunction

  function automatic logic [2047:0] gf_scale(logic [7:0] coefficient, logic [2047:0] strip);
    logic [2047:0] result;
    result = '0;
    if (coefficient != 8'h00)
      for (int b = 0; b < STRIP_BYTES; b++)
        result[8 * b +: 8] = gf_product[{coefficient, strip[8 * b +: 8]}];
    return result;
  endfunction

  // encode slot of a Cauchy code with m parities
  function automatic logic [7:0] cauchy(int m, int q, int j);
    return gf_inverse[8'(q ^ (m + j))];
  endfunction

  function automatic logic [63:0] cauchy_word(int m, int j);
    logic [63:0] word;
    word = '0;
    for (int q = 0; q < m; q++)
      word[8 * q +: 8] = cauchy(m, q, j);
    return word;
  endfunction

  function automatic logic [63:0] encode_slot_word(int d, int m, int strip);
    if (strip < d)
      return cauchy_word(m, strip);
    if (strip < d + m)
      return 64'h1 << (8 * (strip - d));
    return 64'h0;
  endfunction

  function automatic int popcount32(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // xorshift64 generator, so that every simulator draws the same stimulus
  class Random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [2047:0] strip();
      logic [2047:0] value;
      for (int i = 0; i < 32; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

endpackage
