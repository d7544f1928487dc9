package dtu_top_pkg;

  // ray numbering and buffer
  localparam int unsigned RAY_NUMBER_BITS = 10;
  localparam int unsigned BUFFER_ADDRESS_BITS = 8;

  // triangle queue
  localparam int unsigned QUEUE_ADDRESS_BITS = 6;
  localparam int unsigned QUEUE_RECORDS = 64;
  localparam int unsigned QUEUE_USED_BITS = 316;

  // triangle record fields
  localparam int unsigned FRAME_LSB = 28;
  localparam int unsigned FRAME_BITS = 104;
  localparam int unsigned CORNER_LSB = 132;
  localparam int unsigned SHELL_BITS = 90;
  localparam int unsigned COORD_BITS = 10;

  // bundles
  localparam int unsigned BUNDLE_RAYS = 32;
  localparam int unsigned SLOT_COUNT_BITS = 6;
  localparam int unsigned RAY_COUNT_BITS = 10;

  // completion table
  localparam int unsigned TABLE_ENTRIES = 16;
  localparam int unsigned TAG_BITS = 4;
  localparam int unsigned BUNDLE_COUNT_BITS = 6;

  // transform sideband, lane in [1:0], half in [2] and last ray in [3]
  localparam int unsigned SIDE_BITS = 4;
  localparam int unsigned XFORM_LATENCY = 7;

  // shell expansion, one value per shell and axis
  localparam int unsigned CHANNELS = 2;
  localparam int unsigned SHELL_VALUES = 6;
  localparam int unsigned SIXTEENTHS_BITS = 14;
  localparam int unsigned STEP_BITS = 11;

  // lane clock enable
  localparam int unsigned CLOCK_HOLD_CYCLES = 8;
  localparam int unsigned RESET_CLOCK_CYCLES = 4;

  // candidate merge
  localparam int unsigned MERGE_DEPTH = 4;

endpackage
