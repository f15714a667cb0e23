package dot_pkg;

  // array size
  // Only 15 and 16 columns keep a 27-vector sample to three blocks. 15 gives the
  // placed cell count nearer the planned total (run record "Choosing COLUMNS").
  localparam int COLUMNS = 15;
  localparam int ROWS = 16;
  localparam int TILES = 8;
  localparam int TILE_ROWS = ROWS / TILES;
  localparam int ELEMENTS = 128;

  // operand and result widths
  localparam int OPERAND_BITS = 8;
  localparam int PRODUCT_BITS = 16;
  localparam int SUM_BITS = 32;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // streams
  localparam int IN_BITS = 128;
  localparam int OUT_BITS = 256;
  localparam int TAG_BITS = 16;
  localparam int COUNT_BITS = 6;
  localparam int MAX_VECTORS = 32;
  localparam int MIN_VECTORS = 2;
  localparam int RESET_VECTORS = 27;

  // packet kinds in header bits [127:124]
  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_SAMPLE = 4'd2;

  // scaling lane pipeline depth
  localparam int LANE_LATENCY = 6;

  // memories
  localparam int DRAIN_SLOTS = 4;
  localparam int RING_WORDS = 64;

endpackage
