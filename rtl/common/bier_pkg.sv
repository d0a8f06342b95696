package bier_pkg;

  // sizing
  localparam int PICKS = 4;
  localparam int CONTEXTS = 8;
  localparam int BANKS = 4;
  localparam int ENGINES = 4;
  localparam int LANES = 4;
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

  // configuration beat
  localparam int CFG_NEIGHBOR_LSB = 256;
  localparam int CFG_VALID_BIT = 264;
  localparam int CFG_OP_LSB = 265;
  localparam int CFG_ADDR_LSB = 267;
  localparam int CFG_ENGINE_LSB = 277;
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

  // stored neighbor word
  localparam int WORD_VALID_BIT = 8;
  localparam int WORD_PARITY_LSB = 9;
  localparam int WORD_TAG_LSB = 18;

endpackage
