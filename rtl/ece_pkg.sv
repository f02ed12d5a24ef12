package ece_pkg;

  // sizing
  localparam int LANES = 32;
  localparam int BEAT_BITS = 256;
  localparam int STRIPS = 32;
  localparam int ROWS = 8;
  localparam int SLOTS = 8;
  localparam int OFFSETS = 8;
  localparam int QUEUE_DEPTH = 5;

  // operations in s_axis_tuser[9:8]
  localparam logic [1:0] OP_ENCODE = 2'd0;
  localparam logic [1:0] OP_DELTA = 2'd1;
  localparam logic [1:0] OP_REBUILD = 2'd2;
  localparam logic [1:0] OP_INVALID = 2'd3;

  // field polynomial x^8+x^4+x^3+x^2+1 without the x^8 term
  localparam logic [7:0] GF_POLY = 8'h1d;

endpackage
