package bier_pkg;

  // sizing
  localparam int PICKS = 2;
  localparam int CONTEXTS = 8;
  localparam int BANKS = 4;
  localparam int ENGINES = 4;
  localparam int LANES = 4;
  localparam int SLOTS = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int SLOT_DEPTH = 4;
  localparam int LANE_CREDITS = 8;
  localparam int SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = SCAN_CHAINS * (ENGINES + 2);

  // link beat
  localparam int BEAT_W = 288;
  localparam int BITSTRING_W = 256;
  localparam int SI_LSB = 256;
  localparam int SUBDOMAIN_LSB = 264;
  localparam int HANDLE_LSB = 272;
  localparam int SI_W = SUBDOMAIN_LSB - SI_LSB;
  localparam int SUBDOMAIN_W = HANDLE_LSB - SUBDOMAIN_LSB;

  // forwarding table
  localparam int QUARTERS = 4;
  localparam int SETS = 4;
  localparam int TABLE_ADDR_W = $clog2(SETS * BITSTRING_W / BANKS);

  // configuration beat
  localparam int CFG_NEIGHBOR_LSB = 256;
  localparam int CFG_VALID_BIT = 264;
  localparam int CFG_OP_LSB = 265;
  localparam int CFG_ADDR_LSB = 267;
  localparam int CFG_ENGINE_LSB = 277;
  localparam int CFG_TAG_WRITE_BIT = 277;
  localparam int CFG_PARITY_LSB = 279;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_STATUS = 2'd2;
  localparam logic [1:0] OP_INJECT = 2'd3;

  // lane beat
  localparam int LANE_W = 290;
  localparam int LANE_NEIGHBOR_LSB = 256;
  localparam int LANE_HANDLE_LSB = 264;
  localparam int LANE_SI_LSB = 280;
  localparam int LANE_KIND_LSB = 288;
  localparam int LANE_WORD_LSB = 256;

  localparam logic [1:0] KIND_REPLICA = 2'd0;
  localparam logic [1:0] KIND_TABLE = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  // set tag, {valid, sub-domain, SI}
  localparam int SET_TAG_W = 1 + SUBDOMAIN_W + SI_W;

  // status readback fields kept by the top
  localparam int STATUS_COUNTER_W = 16;
  localparam int STATUS_UNMATCHED_DROPS_LSB = 0;
  localparam int STATUS_EMPTY_DROPS_LSB = 16;
  localparam int STATUS_FREE_LSB = 32;
  localparam int STATUS_SET_TAGS_LSB = 136;

  // the top passes the set tags to the engine in these bits of a status beat
  localparam int SET_TAGS_DATA_LSB = 36;

  // status readback fields kept by the engine
  localparam int STATUS_PARITY_LSB = 48;
  localparam int STATUS_INVALID_LSB = 64;
  localparam int STATUS_NO_OWN_LSB = 80;
  localparam int STATUS_DONE_LSB = 96;
  localparam int STATUS_QUEUED_LSB = 112;
  localparam int STATUS_BUSY_LSB = 128;

  // stored neighbor word
  localparam int WORD_VALID_BIT = 8;
  localparam int WORD_PARITY_LSB = 9;
  localparam int WORD_TAG_LSB = 18;
  localparam int WORD_W = 32;

  // readback tag, in the returned word
  localparam int TAG_ADDR_LSB = 20;
  localparam int TAG_ENGINE_LSB = 30;

  // derived widths
  localparam int SET_W = $clog2(SETS);
  localparam int BANK_W = $clog2(BANKS);
  localparam int PICK_W = $clog2(PICKS);
  localparam int POSITION_W = $clog2(BITSTRING_W);
  localparam int OFFSET_W = POSITION_W - BANK_W;
  localparam int ENTRY_W = SET_W + POSITION_W;
  localparam int HANDLE_W = BEAT_W - HANDLE_LSB;
  localparam int NEIGHBOR_W = WORD_VALID_BIT;
  localparam int PARITY_W = WORD_TAG_LSB - WORD_PARITY_LSB;
  localparam int STORED_W = WORD_TAG_LSB;

endpackage
