package dtu_pkg;

  // record widths
  localparam int unsigned RAY_BITS = 256;
  localparam int unsigned TRI_BITS = 320;
  localparam int unsigned QUEUE_BITS = 512;
  localparam int unsigned CAND_BITS = 128;
  localparam int unsigned HALF_WORD_BITS = 64;

  // triangle port kinds
  localparam logic [1:0] TRI_KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] TRI_KIND_CONFIG = 2'd1;

  // grid
  localparam int unsigned GRID_POSITIONS = 153;
  localparam int unsigned GRID_TRANSFERS = 77;
  localparam int unsigned SHELL_BANKS = 6;
  localparam int unsigned GRID_WORD_BITS = 64;

  // lane sizes
  localparam int unsigned LANE_SLOTS = 32;
  localparam int unsigned STACK_POSITIONS = 3;
  localparam int unsigned FIFO_ENTRIES = 16;
  localparam int unsigned LANE_CREDITS = 4;
  localparam int unsigned SCAN_CHAINS_LANE = 8;
  localparam int unsigned SCAN_CHAINS_TOP = 4;
  localparam int unsigned LANES = 4;
  localparam int unsigned SCAN_PORTS = SCAN_CHAINS_TOP + LANES * SCAN_CHAINS_LANE;

  // dispatch link
  localparam int unsigned DISP_BITS = 148;
  localparam logic [1:0] DISP_GRID = 2'd0;
  localparam logic [1:0] DISP_RAY = 2'd1;
  localparam logic [1:0] DISP_START = 2'd2;
  localparam logic [1:0] DISP_END = 2'd3;

  // ray state
  localparam int unsigned RAY_STATE_BITS = 132;
  localparam int unsigned AXIS_BITS = 34;
  localparam int unsigned TAU_MAX_LSB = 102;
  localparam int unsigned TAU_MAX_BITS = 14;
  localparam int unsigned RAY_ID_LSB = 116;
  localparam int unsigned RAY_ID_BITS = 16;
  localparam logic [2:0] EXP_PARALLEL = 3'd7;

  // candidate and status words
  localparam logic [1:0] STATUS_BUNDLE_DONE = 2'd0;
  localparam logic [1:0] STATUS_TRIANGLE_DONE = 2'd1;
  localparam logic [1:0] STATUS_CONFIG_ACK = 2'd2;

endpackage
