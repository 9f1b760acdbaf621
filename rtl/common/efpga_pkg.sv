`ifndef EFPGA_CLUSTERS
`define EFPGA_CLUSTERS 4
`endif

package efpga_pkg;

  // fabric size
  localparam int CLUSTERS = `EFPGA_CLUSTERS;
  localparam int GRID_COLS = (CLUSTERS > 4) ? 3 : 2;
  localparam int GRID_ROWS = 2;
  localparam int POSITIONS = GRID_COLS * GRID_ROWS;
  localparam int TILE_COLS = 4;
  localparam int TILE_ROWS = 2;
  localparam int TILES = TILE_COLS * TILE_ROWS;

  // channels
  localparam int TRACKS = 20;
  localparam int SEGMENT_TRACKS = 2 * TRACKS;
  localparam int SIDES = 4;
  localparam int SIDE_N = 0;
  localparam int SIDE_E = 1;
  localparam int SIDE_S = 2;
  localparam int SIDE_W = 3;
  localparam int SB_OUTPUTS = SIDES * TRACKS;
  localparam int CB_INPUTS = 10;
  localparam int FABRIC_COLS = TILE_COLS * GRID_COLS;
  localparam int FABRIC_IO = 96;
  localparam int IO_PER_COL = FABRIC_IO / FABRIC_COLS;

  // cluster
  localparam int PAIRS = 8;
  localparam int REGS = 2 * PAIRS;
  localparam int CLUSTER_INPUTS = 20;
  localparam int PAIR_INPUTS = 5;
  localparam int XBAR_OUTPUTS = PAIRS * PAIR_INPUTS;
  localparam int XBAR_SEL = 6;
  localparam int CB_SEL = 4;
  localparam int SB_SEL = 3;

  // configuration frames
  localparam int WORDS = 27;
  localparam int WORD_BITS = 32;
  localparam int ROUTE_FIRST_WORD = 17;
  localparam int INIT_WORD = 16;
  localparam int ROUTE_BITS = (WORDS - ROUTE_FIRST_WORD) * WORD_BITS;
  localparam int CB_BITS = CLUSTER_INPUTS * CB_SEL;
  localparam int SB_BITS = SB_OUTPUTS * SB_SEL;
  localparam int SB_FIRST_WORD = ROUTE_FIRST_WORD + CB_BITS / WORD_BITS;
  localparam int FRAME_ADDR_BITS = 8;
  localparam int WORD_ADDR_BITS = 5;
  localparam int TOTAL_FRAMES = TILES * POSITIONS * WORDS;
  localparam int FRAME_INDEX_BITS = 12;

  // bitstream
  localparam logic [31:0] SYNC_PATTERN = 32'hE1F0_A5C3;
  localparam logic [3:0] FORMAT_RAW = 4'd0;
  localparam logic [3:0] FORMAT_CODED = 4'd1;

  // error codes
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_BAD_SYNC = 4'd1;
  localparam logic [3:0] ERR_BAD_FORMAT = 4'd2;
  localparam logic [3:0] ERR_BAD_RANGE = 4'd3;
  localparam logic [3:0] ERR_BAD_PREFIX = 4'd4;
  localparam logic [3:0] ERR_OVERRUN = 4'd5;
  localparam logic [3:0] ERR_SHORT = 4'd6;
  localparam logic [3:0] ERR_ABORTED = 4'd7;
  localparam logic [3:0] ERR_REFUSED = 4'd8;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_ERROR = 10'h003;
  localparam logic [9:0] REG_LOAD_WORDS = 10'h004;
  localparam logic [9:0] REG_LOAD_FRAMES = 10'h005;
  localparam logic [9:0] REG_LOAD_CYCLES = 10'h006;
  localparam logic [9:0] REG_FRAME_INDEX = 10'h007;
  localparam logic [9:0] REG_FRAME_DATA = 10'h008;
  localparam logic [31:0] ID_VALUE = {16'h4546, 4'h0, 4'(CLUSTERS), 8'h03};

  // fabric reset length in fclk edges
  localparam int FABRIC_RESET_EDGES = 4;

endpackage
