// firefinch-dfa parameters

package firefinch_pkg;

  // sizing
  localparam int CONTEXTS_PER_LANE = 12;
  localparam int CONTEXT_W = $clog2(CONTEXTS_PER_LANE);
  localparam int WINDOW_DEPTH = 64;
  localparam int WINDOW_WORDS = 1 << ($clog2(WINDOW_DEPTH / CONTEXTS_PER_LANE + 1) - 1);
  localparam int HALF_WORDS = WINDOW_WORDS / 2;
  localparam int WORD_INDEX_W = $clog2(WINDOW_WORDS);

  // table formats
  localparam int STATE_W = 11;
  localparam int KEY_W = STATE_W + 8;
  localparam int ENTRY_W = 32;
  localparam int SLOTS = 4;
  localparam int BUCKET_W = SLOTS * ENTRY_W;
  localparam int ROW_W = 8;
  localparam int HASH0_W = 9;
  localparam int HASH1_W = 8;
  localparam int STASH_ENTRIES = 8;

  // packet and flow formats
  localparam int FLOW_W = 12;
  localparam int GROUP_W = 4;
  localparam int GROUPS = 16;
  localparam int LINE_W = 9;
  localparam int LENGTH_W = 11;
  localparam int SEQ_W = 16;
  localparam int MAX_PACKET_BYTES = 2048;

  // partition interface
  localparam int CFG_ADDR_W = 12;
  localparam int MATCH_W = 64;
  localparam int FILL_REQ_CREDITS = 4;
  localparam int DONE_CREDITS = 4;
  localparam int MATCH_CREDITS = 4;

  // scan chains, set from the synthesised flop counts
  localparam int PART_SCAN_CHAINS = 5;
  localparam int TOP_CLK_SCAN_CHAINS = 9;
  localparam int TOP_CTRL_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_CTRL_SCAN_CHAINS + 4 * PART_SCAN_CHAINS;

  // match record fields
  localparam int MATCH_FLOW_LSB = 52;
  localparam int MATCH_GROUP_LSB = 48;
  localparam int MATCH_STATE_LSB = 37;
  localparam int MATCH_OFFSET_LSB = 26;
  localparam int MATCH_PARTITION_LSB = 24;
  localparam int MATCH_LANE_LSB = 23;
  localparam int MATCH_SEQ_LSB = 0;

  // table entry fields
  localparam int ENTRY_TAG_LSB = 13;
  localparam int ENTRY_NEXT_LSB = 2;
  localparam int ENTRY_ACCEPT_BIT = 1;
  localparam int ENTRY_VALID_BIT = 0;

endpackage
