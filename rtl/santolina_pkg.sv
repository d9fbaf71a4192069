package santolina_pkg;

  // block geometry
  localparam int SLOTS = 18;
  localparam int TILES = 12;
  localparam int TILE_CHANNELS = 4;
  localparam int CHANNELS = TILES * TILE_CHANNELS;
  localparam int INPUTS = 8;
  localparam int ENTRIES = TILE_CHANNELS * SLOTS;

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int SET_W = 9;
  localparam int BLOCK_W = 16;

  // arithmetic widths
  localparam int ACT_W = 8;
  localparam int WGT_W = 8;
  localparam int PRODUCT_W = 16;
  localparam int TREE_W = 19;
  localparam int ACC_W = 28;
  localparam int SLOT_SUM_W = 30;
  localparam int COLSUM_W = 16;
  localparam int LANE_W = 36;
  localparam int MULT_W = 16;
  localparam int SHIFT_W = 6;
  localparam int ZERO_W = 8;
  localparam int REQ_PRODUCT_W = 44;

  // stream widths
  localparam int ACT_DATA_W = INPUTS * ACT_W;
  localparam int WGT_DATA_W = TILE_CHANNELS * INPUTS * WGT_W;
  localparam int OUT_DATA_W = TILES * 8;
  localparam int CHECKSUM_TILE = TILES;

  // tile pipeline, in clock edges after the edge that loads the tile's input registers
  localparam int TILE_ACC_LAT = 4;
  localparam int TILE_SUM_LAT = 5;
  localparam int TILE_BUF_WRITE_LAT = 10;
  localparam int TILE_DRAIN_LAT = 11;
  localparam int TILE_REL_LAT = 1;

  // top pipeline
  localparam int DIST_STAGES = 2;
  localparam int SPINE_STAGES = 2;
  localparam int ACT_FIFO_DEPTH = 2;
  localparam int WGT_FIFO_DEPTH = 2;
  localparam int OUT_FIFO_DEPTH = 8;

  // scan
  localparam int TILE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 17;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // register ring
  localparam int RING_W = 8;
  localparam logic [3:0] TOP_NODE = 4'd12;

  // ring command byte
  localparam int RING_CMD_READ = 7;
  localparam int RING_CMD_DONE = 6;
  // set by a tile that is locked for an apply it has not yet acknowledged
  // as a frame to the top's node passes, and cleared by the top's node
  localparam int RING_CMD_LOCKED = 5;

  // top node registers
  localparam logic [7:0] TOP_REG_DEPTH_LO = 8'h00;
  localparam logic [7:0] TOP_REG_DEPTH_HI = 8'h01;
  localparam logic [7:0] TOP_REG_APPLY_LO = 8'h02;
  localparam logic [7:0] TOP_REG_APPLY_HI = 8'h03;
  localparam logic [7:0] TOP_REG_APPLY = 8'h04;
  localparam logic [7:0] TOP_REG_APPLY_STATUS = 8'h05;
  localparam logic [7:0] TOP_REG_CSUM_ERRORS = 8'h08;
  localparam logic [7:0] TOP_REG_REPLAYS = 8'h09;
  localparam logic [7:0] TOP_REG_FAULTS = 8'h0a;
  localparam logic [7:0] TOP_REG_INJ_SLOT = 8'h0c;
  localparam logic [7:0] TOP_REG_INJ_BIT = 8'h0d;
  localparam logic [7:0] TOP_REG_INJ_ARM = 8'h0e;
  localparam logic [7:0] TOP_REG_ID = 8'h0f;

  // tile node registers: channel c at 8*c + offset
  localparam logic [7:0] TILE_REG_MULT_LO = 8'h00;
  localparam logic [7:0] TILE_REG_MULT_HI = 8'h01;
  localparam logic [7:0] TILE_REG_SHIFT = 8'h02;
  localparam logic [7:0] TILE_REG_ZERO = 8'h03;
  localparam logic [7:0] TILE_REG_RELU = 8'h04;
  localparam logic [7:0] TILE_REG_INJ_ENTRY = 8'h20;
  localparam logic [7:0] TILE_REG_INJ_BIT = 8'h21;
  localparam logic [7:0] TILE_REG_INJ_ARM = 8'h22;
  localparam logic [7:0] TILE_REG_RES_ERRORS = 8'h24;
  localparam logic [7:0] TILE_REG_STATUS = 8'h25;
  localparam logic [7:0] TILE_REG_ID = 8'h27;

  localparam logic [7:0] ID_VALUE = 8'h5c;

endpackage
