package sct_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int PAIRS = 128;
  localparam int PASSES = (PAIRS + LANES - 1) / LANES;

  // slot layout, in chips
  localparam int SLOT_CHIPS = 864;
  localparam int FIELD_CHIPS = 352;
  localparam int FIELD2_START = 496;
  localparam int MID_WINDOW_START = 368;
  localparam int MID_WINDOW_CHIPS = 128;
  localparam int MID_LAST_CHIP = 495;
  localparam int TAPS = 8;
  localparam int USERS = 16;

  // ring
  localparam int RING_CHIPS = 1536;
  localparam int RING_ROWS = 512;

  // pass lengths, in reads
  localparam int REFINE_READS = 2 * (FIELD_CHIPS + TAPS - 1);
  localparam int MID_READS = MID_WINDOW_CHIPS + TAPS - 1;

  // ring chips that can arrive during a refined run
  localparam int RUN_CHIPS = (PASSES * REFINE_READS + 99) / 100 + 2;

  // decisions
  localparam int DEC_WORDS = 23;

  // record lengths, in words
  localparam int MID_RECORD_WORDS = 257;
  localparam int REFINED_RECORD_WORDS = 290;

endpackage
