package dingo_pkg;

  // sizing
  localparam int NUM_TILES = 16;
  localparam int INDEX_BITS = 4;
  localparam int SYMBOLS = 8;

  // formats
  localparam int IN_BITS = 8;
  localparam int OUT_BITS = 6;
  localparam int PHASE_BITS = 12;
  localparam int METRIC_BITS = 9;
  localparam int ACC_BITS = 20;

  // bursts
  localparam int PREAMBLE_WORDS = 16;
  localparam int BUFFER_DELAY = 256;
  localparam int MIN_SPACING = 256;
  localparam int MIN_LENGTH = 17;

  // pipeline depths, in core cycles
  localparam int TILE_DEPTH = 8;
  localparam int SELECT_DEPTH = 6;
  localparam int FLUSH_CYCLES = 20;

endpackage
