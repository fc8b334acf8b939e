package htf_pkg;

  // array and event sizes
  localparam int NUM_ROWS = 32;
  localparam int NUM_LINKS = 4;
  localparam int NUM_LAYERS = 6;
  localparam int EVENT_CYCLES = 630;
  localparam int MAX_STUBS = 64;
  localparam int MAX_CANDIDATES = 48;
  localparam int QUEUE_DEPTH = 8;
  localparam int DRAIN_CYCLES = 32;

  // transform constants
  localparam int STEP_FACTOR = 3277;
  localparam int STEP_OFFSET = 6711296;
  localparam int STEP_SHIFT = 12;
  localparam int WINDOW_SHIFT = 9;
  localparam int ROW_SHIFT = 11;
  localparam int PHI_BIAS = 32768;

  // register map
  localparam logic [31:0] BLOCK_ID = 32'h4854_4601;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_BEND_SCALE = 12'h020;
  localparam logic [11:0] ADDR_BEND_TOL = 12'h040;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h100;
  localparam logic [11:0] ADDR_STUB_OVERFLOW = 12'h180;
  localparam logic [11:0] ADDR_CAND_OVERFLOW = 12'h190;
  localparam logic [11:0] ADDR_SYNC_ERRORS = 12'h194;

  // reset values
  localparam logic [2:0] THRESHOLD_RESET = 3'd4;
  localparam logic [9:0] BEND_SCALE_RESET [NUM_LAYERS] = '{10'd224, 10'd240, 10'd256, 10'd272, 10'd288, 10'd304};
  localparam logic [2:0] BEND_TOL_RESET [NUM_LAYERS] = '{3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2};

  // fitter word types
  localparam logic [1:0] WORD_HEADER = 2'b01;
  localparam logic [1:0] WORD_STUB = 2'b10;
  localparam logic [1:0] WORD_TRAILER = 2'b11;

endpackage
