package bcr_pkg;

  // loop-error taps per lane, 4 to 8
  localparam int LOOP_TAPS = 8;

  // lanes
  localparam int LANES = 16;
  localparam int QUAD_LANES = 4;
  localparam int SLOTS = 8;

  // lane number formats
  localparam int FINE_W = 8;
  localparam int TIME_W = 11;
  localparam int PHASE_W = 18;
  localparam int PERIOD_W = 16;
  localparam int ERROR_W = 11;
  localparam int SUM_W = 14;
  localparam logic [PERIOD_W-1:0] PERIOD_RESET = 16'h8000;
  localparam logic [PERIOD_W-1:0] PERIOD_MIN = 16'h4000;
  localparam logic [PERIOD_W-1:0] PERIOD_MAX = 16'hBFFF;

  // recovered timing per lane
  localparam int REC_PHASE_W = 11;
  localparam int REC_PERIOD_W = 12;
  localparam int REC_BUNDLE_W = 33;

  // burst statistics
  localparam int STAT_COUNT_W = 8;
  localparam int STAT_OFFSET_W = 18;
  localparam int STAT_TIME_W = 15;
  localparam int STAT_HIGH_W = 18;

  // log
  localparam int SLOT_W = 10;
  localparam int RECORD_W = 128;
  localparam int LANE_FIELD_W = 32;
  localparam int LOG_COUNT_W = 12;
  localparam int LOG_OFFSET_W = 20;
  localparam int SRAM_ADDR_W = 9;
  localparam int SRAM_DATA_W = 64;

  // register chain
  localparam int CHAIN_BYTES = 6;
  localparam int NODE_W = 3;
  localparam int INDEX_W = 8;

  // window generator
  localparam int LATENCY_W = 5;
  localparam int LATENCY_MIN = 6;
  localparam int LENGTH_W = 4;
  localparam int ANNOUNCE_LEAD = 3;

  // skew
  localparam int SKEW_SUM_W = 15;

  // scan
  localparam int QUAD_CHAINS = 4;
  localparam int BLOCK_CHAINS = 20;

endpackage
