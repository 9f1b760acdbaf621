`ifndef EFPGA_CLUSTERS
`define EFPGA_CLUSTERS 4
`endif
`ifndef EFPGA_TILE_ROWS
`define EFPGA_TILE_ROWS 2
`endif
`ifndef EFPGA_REVISION
`define EFPGA_REVISION 3
`endif

package efpga_model_pkg;

  // fabric size
  localparam int CLUSTERS = `EFPGA_CLUSTERS;
  localparam int GRID_COLS = (CLUSTERS > 4) ? 3 : 2;
  localparam int GRID_ROWS = 2;
  localparam int POSITIONS = GRID_COLS * GRID_ROWS;
  localparam int TILE_COLS = 4;
  localparam int TILE_ROWS = `EFPGA_TILE_ROWS;
  localparam int TILES = TILE_COLS * TILE_ROWS;
  localparam int FABRIC_COLS = TILE_COLS * GRID_COLS;
  localparam int FABRIC_ROWS = TILE_ROWS * GRID_ROWS;
  localparam int SITES = FABRIC_COLS * FABRIC_ROWS;
  localparam int FABRIC_IO = 96;
  localparam int IO_PER_COL = FABRIC_IO / FABRIC_COLS;

  // cluster and channel
  localparam int TRACKS = 20;
  localparam int PAIRS = 8;
  localparam int REGS = 16;
  localparam int INPUTS = 20;
  localparam int XBAR_OUTPUTS = 40;
  localparam int SB_OUTPUTS = 80;
  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;

  // revision in ID[7:0]: 1 is release 1.2, 2 adds the configuration lock, 3 is the current layout
  localparam int REVISION = `EFPGA_REVISION;
  localparam bit HAS_LOCK = REVISION >= 2;
  localparam logic [7:0] METAL_REVISION = 8'(REVISION);

  // frames and bitstream
  localparam int WORDS = 27;
  localparam int TOTAL_FRAMES = TILES * POSITIONS * WORDS;
  // frames of tile rows 0 and 1, which make the whole 2 x 4
  localparam int TWO_ROW_FRAMES = TILE_COLS * 2 * POSITIONS * WORDS;
  localparam logic [31:0] SYNC_WORD = 32'hE1F0_A5C3;
  localparam int MAX_RUN_LOG = 10;
  localparam int RESET_EDGES = 4;

  // error codes
  localparam int ERR_NONE = 0;
  localparam int ERR_BAD_SYNC = 1;
  localparam int ERR_BAD_FORMAT = 2;
  localparam int ERR_BAD_RANGE = 3;
  localparam int ERR_BAD_PREFIX = 4;
  localparam int ERR_OVERRUN = 5;
  localparam int ERR_SHORT = 6;
  localparam int ERR_ABORTED = 7;
  localparam int ERR_REFUSED = 8;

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
  localparam logic [31:0] ID_VALUE = {16'h4546, 4'($clog2(TILES / 8)), 4'(CLUSTERS), METAL_REVISION};
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_ABORT = 1;
  localparam int CONTROL_CLEAR = 2;
  localparam int CONTROL_START = 3;
  localparam int CONTROL_LOCK = 4;
  localparam int STATUS_LOADING = 0;
  localparam int STATUS_VALID = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_ERROR = 3;
  localparam int STATUS_DRAINING = 4;
  localparam int STATUS_STOPPED = 5;

  // track sources: an index >= 0 is a switch-box output, site * SB_OUTPUTS + 20 * side + track
  localparam int SOURCE_ZERO = -1;

  function automatic int io_source(int index);
    return -2 - index;
  endfunction

  function automatic int site_of(int x, int y);
    return y * FABRIC_COLS + x;
  endfunction

  function automatic bit site_has_cluster(int site);
    int x;
    int y;
    x = site % FABRIC_COLS;
    y = site / FABRIC_COLS;
    return ((y % GRID_ROWS) * GRID_COLS + (x % GRID_COLS)) < CLUSTERS;
  endfunction

  function automatic int site_first_frame(int site);
    int x;
    int y;
    int tile;
    int position;
    x = site % FABRIC_COLS;
    y = site / FABRIC_COLS;
    tile = (y / GRID_ROWS) * TILE_COLS + (x / GRID_COLS);
    position = (y % GRID_ROWS) * GRID_COLS + (x % GRID_COLS);
    return (tile * POSITIONS + position) * WORDS;
  endfunction

  function automatic int sb_index(int site, int side, int track);
    return site * SB_OUTPUTS + side * TRACKS + track;
  endfunction

  function automatic bit [31:0] pattern_word(bit [1:0] pattern);
    return {16{pattern}};
  endfunction

  function automatic bit is_pattern_word(bit [31:0] word, output bit [1:0] pattern);
    pattern = word[1:0];
    return word == {16{word[1:0]}};
  endfunction

  // tracks of the segments around a site
  function automatic int northbound(int x, int y, int track);
    if (y > 0)
      return sb_index(site_of(x, y - 1), NORTH, track);
    if (track < IO_PER_COL)
      return io_source(x * IO_PER_COL + track);
    return sb_index(site_of(x, 0), SOUTH, track);
  endfunction

  function automatic int southbound(int x, int y, int track);
    return sb_index(site_of(x, y), SOUTH, track);
  endfunction

  function automatic int eastbound(int x, int y, int track);
    if (x > 0)
      return sb_index(site_of(x - 1, y), EAST, track);
    return sb_index(site_of(0, y), WEST, track);
  endfunction

  function automatic int westbound(int x, int y, int track);
    return sb_index(site_of(x, y), WEST, track);
  endfunction

  // incoming track at a switch box, by the side it arrives from
  function automatic int arriving(int x, int y, int side, int track);
    case (side)
      NORTH: return (y + 1 < FABRIC_ROWS) ? southbound(x, y + 1, track) : sb_index(site_of(x, y), NORTH, track);
      EAST: return (x + 1 < FABRIC_COLS) ? westbound(x + 1, y, track) : sb_index(site_of(x, y), EAST, track);
      SOUTH: return northbound(x, y, track);
      default: return eastbound(x, y, track);
    endcase
  endfunction

  // side that a switch-box select 1..3 takes for an outgoing side
  function automatic int turn_side(int out_side, int select);
    int side;
    int n;
    n = 0;
    for (side = 0; side < 4; side++) begin
      if (side != out_side) begin
        n++;
        if (n == select)
          return side;
      end
    end
    return -1;
  endfunction

  // three-valued lookup: unknown index bits are tried both ways
  function automatic void lut_read(bit [15:0] table_bits, bit [3:0] index, bit [3:0] unknown,
                                   output bit value, output bit known);
    bit first;
    bit [3:0] probe;
    value = table_bits[index];
    known = 1'b1;
    if (unknown == 0)
      return;
    first = table_bits[index & ~unknown];
    for (int m = 0; m < 16; m++) begin
      if ((4'(m) & ~unknown) == 0) begin
        probe = (index & ~unknown) | 4'(m);
        if (table_bits[probe] != first)
          known = 1'b0;
      end
    end
    value = first;
  endfunction

  class efpga_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 7919 + 1)};
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction
  endclass

  // configuration: latch image and the decoded fields of every site
  class efpga_config;
    bit [31:0] frame[TOTAL_FRAMES];
    bit written[TOTAL_FRAMES];

    bit [15:0] table_a[SITES][PAIRS];
    bit [15:0] table_b[SITES][PAIRS];
    bit mode[SITES][PAIRS];
    bit [5:0] xbar_select[SITES][XBAR_OUTPUTS];
    bit cluster_enable[SITES];
    bit [15:0] init[SITES];
    bit [1:0] enable_select[SITES][PAIRS];
    bit [3:0] cb_select[SITES][INPUTS];
    bit [2:0] sb_select[SITES][SB_OUTPUTS];

    // a site with any word unwritten is unknown, because configuration latches have no reset
    bit site_known[SITES];

    // compiled sources
    int cb_source[SITES][INPUTS];
    int sb_source[SITES * SB_OUTPUTS];
    int turn_order[$];
    bit looped[SITES * SB_OUTPUTS];
    int loop_count;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SITES; s++) begin
        cluster_enable[s] = 0;
        init[s] = 0;
        for (int p = 0; p < PAIRS; p++) begin
          table_a[s][p] = 0;
          table_b[s][p] = 0;
          mode[s][p] = 0;
          enable_select[s][p] = 0;
        end
        for (int k = 0; k < XBAR_OUTPUTS; k++)
          xbar_select[s][k] = 0;
        for (int j = 0; j < INPUTS; j++)
          cb_select[s][j] = 0;
        for (int t = 0; t < SB_OUTPUTS; t++)
          sb_select[s][t] = 0;
      end
      for (int f = 0; f < TOTAL_FRAMES; f++) begin
        frame[f] = 0;
        written[f] = 0;
      end
    endfunction

    function efpga_config copy();
      efpga_config other;
      other = new();
      other.frame = frame;
      other.written = written;
      other.decode();
      return other;
    endfunction

    function bit complete();
      for (int f = 0; f < TOTAL_FRAMES; f++)
        if (!written[f])
          return 0;
      return 1;
    endfunction

    // fields to frames
    function void encode();
      bit [319:0] field;
      int base;
      for (int s = 0; s < SITES; s++) begin
        base = site_first_frame(s);
        if (site_has_cluster(s)) begin
          for (int p = 0; p < PAIRS; p++) begin
            frame[base + 2 * p] = {table_b[s][p], table_a[s][p]};
            frame[base + 2 * p + 1] = '0;
            for (int i = 0; i < 5; i++)
              frame[base + 2 * p + 1][6 * i +: 6] = xbar_select[s][5 * p + i];
            frame[base + 2 * p + 1][30] = mode[s][p];
          end
          frame[base + 1][31] = cluster_enable[s];
          frame[base + 16] = '0;
          frame[base + 16][15:0] = init[s];
          for (int p = 0; p < PAIRS; p++)
            frame[base + 16][16 + 2 * p +: 2] = enable_select[s][p];
        end else begin
          for (int w = 0; w < 17; w++)
            frame[base + w] = '0;
        end
        field = '0;
        for (int j = 0; j < INPUTS; j++)
          field[4 * j +: 4] = cb_select[s][j];
        for (int t = 0; t < SB_OUTPUTS; t++)
          field[80 + 3 * t +: 3] = sb_select[s][t];
        for (int w = 0; w < 10; w++)
          frame[base + 17 + w] = field[32 * w +: 32];
        for (int w = 0; w < WORDS; w++)
          written[base + w] = 1;
      end
      compile();
    endfunction

    // frames to fields
    function void decode();
      bit [319:0] field;
      int base;
      for (int s = 0; s < SITES; s++) begin
        base = site_first_frame(s);
        if (site_has_cluster(s)) begin
          for (int p = 0; p < PAIRS; p++) begin
            table_a[s][p] = frame[base + 2 * p][15:0];
            table_b[s][p] = frame[base + 2 * p][31:16];
            for (int i = 0; i < 5; i++)
              xbar_select[s][5 * p + i] = frame[base + 2 * p + 1][6 * i +: 6];
            mode[s][p] = frame[base + 2 * p + 1][30];
            enable_select[s][p] = frame[base + 16][16 + 2 * p +: 2];
          end
          cluster_enable[s] = frame[base + 1][31];
          init[s] = frame[base + 16][15:0];
        end else begin
          cluster_enable[s] = 0;
          init[s] = 0;
          for (int p = 0; p < PAIRS; p++) begin
            table_a[s][p] = 0;
            table_b[s][p] = 0;
            mode[s][p] = 0;
            enable_select[s][p] = 0;
          end
          for (int k = 0; k < XBAR_OUTPUTS; k++)
            xbar_select[s][k] = 0;
        end
        for (int w = 0; w < 10; w++)
          field[32 * w +: 32] = frame[base + 17 + w];
        for (int j = 0; j < INPUTS; j++)
          cb_select[s][j] = field[4 * j +: 4];
        for (int t = 0; t < SB_OUTPUTS; t++)
          sb_select[s][t] = field[80 + 3 * t +: 3];
      end
      compile();
    endfunction

    // bits of a frame that hold configuration
    function bit [31:0] used_mask(int f);
      int position;
      int word;
      position = (f / WORDS) % POSITIONS;
      word = f % WORDS;
      if (position >= CLUSTERS && word < 17)
        return '0;
      if (word < 16 && word % 2 == 1)
        return (word == 1) ? 32'hFFFF_FFFF : 32'h7FFF_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    function void set_frame(int f, bit [31:0] data);
      frame[f] = data;
      written[f] = 1;
    endfunction

    function void compile();
      int base;
      int x;
      int y;
      int j;
      int side;
      int select;
      int t;
      int index;
      int progress;
      bit done[SITES * SB_OUTPUTS];
      int pending[$];
      int remaining[$];
      for (int s = 0; s < SITES; s++) begin
        base = site_first_frame(s);
        site_known[s] = 1;
        for (int w = 0; w < WORDS; w++)
          if (!written[base + w])
            site_known[s] = 0;
      end
      for (int s = 0; s < SITES; s++) begin
        x = s % FABRIC_COLS;
        y = s / FABRIC_COLS;
        for (j = 0; j < INPUTS; j++) begin
          t = ((4 * (j % 10)) + cb_select[s][j]) % 40;
          if (j < 10)
            cb_source[s][j] = (t < 20) ? eastbound(x, y, t) : westbound(x, y, t - 20);
          else
            cb_source[s][j] = (t < 20) ? northbound(x, y, t) : southbound(x, y, t - 20);
        end
        for (int o = 0; o < SB_OUTPUTS; o++) begin
          side = o / TRACKS;
          t = o % TRACKS;
          select = sb_select[s][o];
          index = s * SB_OUTPUTS + o;
          looped[index] = 0;
          if (select >= 1 && select <= 3 && site_known[s]) begin
            sb_source[index] = arriving(x, y, turn_side(side, select), t);
            pending.push_back(index);
            done[index] = 0;
          end else begin
            sb_source[index] = SOURCE_ZERO;
            done[index] = 1;
          end
        end
      end

      // order the turns so that one pass evaluates them
      turn_order.delete();
      progress = 1;
      while (progress && pending.size() > 0) begin
        progress = 0;
        remaining.delete();
        foreach (pending[n]) begin
          index = pending[n];
          if (sb_source[index] < 0 || done[sb_source[index]]) begin
            turn_order.push_back(index);
            done[index] = 1;
            progress = 1;
          end else begin
            remaining.push_back(index);
          end
        end
        pending = remaining;
      end
      loop_count = pending.size();
      foreach (pending[n]) begin
        looped[pending[n]] = 1;
        turn_order.push_back(pending[n]);
      end
    endfunction

    // the fphase rule in terms of the frame map: a pair with ES 0 reads no cluster input and no
    // switch-box select picks its registers, except fabric input tracks read through the CBY of a
    // south-row cluster and fabric output tracks driven from a south-row switch box that no enabled
    // cluster reads back through a connection block, into its crossbar or as a routed enable
    function bit io_input(int s, int j);
      return j >= 10 && (s / FABRIC_COLS) == 0 && cb_source[s][j] < SOURCE_ZERO;
    endfunction

    function bit io_output(int s, int o);
      return (s / FABRIC_COLS) == 0 && o / TRACKS == SOUTH && o % TRACKS < IO_PER_COL;
    endfunction

    function int hop_violations(ref string message, input bit fix = 0);
      int count;
      int select;
      int r;
      bit broken;
      bit read_back[SITES * SB_OUTPUTS];
      bit used[INPUTS];
      count = 0;
      message = "";
      // switch-box outputs that an enabled cluster reads through a connection block, into its
      // crossbar or as a routed enable
      foreach (read_back[n])
        read_back[n] = 0;
      for (int s = 0; s < SITES; s++) begin
        if (!site_has_cluster(s) || !cluster_enable[s] || !site_known[s])
          continue;
        foreach (used[j])
          used[j] = 0;
        for (int k = 0; k < XBAR_OUTPUTS; k++)
          if (xbar_select[s][k] < INPUTS)
            used[xbar_select[s][k]] = 1;
        for (int p = 0; p < PAIRS; p++) begin
          if (enable_select[s][p] == 2)
            used[18] = 1;
          if (enable_select[s][p] == 3)
            used[19] = 1;
        end
        for (int j = 0; j < INPUTS; j++)
          if (used[j] && cb_source[s][j] >= 0)
            read_back[cb_source[s][j]] = 1;
      end
      for (int s = 0; s < SITES; s++) begin
        if (!site_has_cluster(s) || !cluster_enable[s] || !site_known[s])
          continue;
        for (int p = 0; p < PAIRS; p++) begin
          if (enable_select[s][p] != 0)
            continue;
          broken = 0;
          for (int i = 0; i < 5; i++) begin
            select = xbar_select[s][5 * p + i];
            if (select < INPUTS && !io_input(s, select)) begin
              broken = 1;
              if (message == "")
                $sformat(message, "site %0d pair %0d has ES 0 and reads cluster input %0d", s, p, select);
            end
          end
          for (int o = 0; o < SB_OUTPUTS; o++) begin
            select = sb_select[s][o];
            if (select < 4)
              continue;
            r = 4 * ((o % TRACKS) % 4) + (select - 4);
            if (r / 2 == p && (!io_output(s, o) || read_back[s * SB_OUTPUTS + o])) begin
              broken = 1;
              if (message == "")
                $sformat(message, "site %0d pair %0d has ES 0 and drives switch-box output %0d%s", s, p, o,
                         io_output(s, o) ? ", a fabric output track that a connection block reads" : "");
            end
          end
          if (broken) begin
            count++;
            if (fix)
              enable_select[s][p] = 1;
          end
        end
      end
      return count;
    endfunction

    // builder
    // an enabled cluster starts with every crossbar input at a constant
    function void enable_cluster(int x, int y);
      cluster_enable[site_of(x, y)] = 1;
      for (int k = 0; k < XBAR_OUTPUTS; k++)
        xbar_select[site_of(x, y)][k] = 6'd63;
    endfunction

    function void set_pair(int x, int y, int p, bit [15:0] a, bit [15:0] b, bit lut5 = 0, bit [1:0] enable = 0);
      table_a[site_of(x, y)][p] = a;
      table_b[site_of(x, y)][p] = b;
      mode[site_of(x, y)][p] = lut5;
      enable_select[site_of(x, y)][p] = enable;
    endfunction

    function void set_input(int x, int y, int p, int i, int select);
      xbar_select[site_of(x, y)][5 * p + i] = 6'(select);
    endfunction

    function void set_init(int x, int y, int r, bit value);
      init[site_of(x, y)][r] = value;
    endfunction

    // a switch-box output driven by one of its own registers; returns the track
    function int drive_register(int x, int y, int r, int side, int lane = 0);
      int track;
      track = (r / 4) + 4 * lane;
      sb_select[site_of(x, y)][side * TRACKS + track] = 3'(4 + r % 4);
      return track;
    endfunction

    function void drive_turn(int x, int y, int out_side, int track, int from_side);
      for (int select = 1; select <= 3; select++)
        if (turn_side(out_side, select) == from_side)
          sb_select[site_of(x, y)][out_side * TRACKS + track] = 3'(select);
    endfunction

    // connect a cluster input to a segment track (0..39); returns 0 if no input of that block reaches it
    function bit connect_input(int x, int y, int j, int segment_track);
      int offset;
      offset = (segment_track - 4 * (j % 10) + 80) % 40;
      if (offset > 15)
        return 0;
      cb_select[site_of(x, y)][j] = 4'(offset);
      return 1;
    endfunction

    // first input of a block (0 CBX, 1 CBY) that reaches a segment track
    function int input_for_track(int block, int segment_track, int avoid = -1);
      for (int j = 0; j < 10; j++)
        if (((segment_track - 4 * j + 80) % 40) <= 15 && 10 * block + j != avoid)
          return 10 * block + j;
      return -1;
    endfunction

    // random configuration without switch-box turns, mended to keep the fphase rule
    function void randomize_fabric(efpga_random random, int blank_percent = 10, bit turns = 0);
      string message;
      int style;
      bit [2:0] sb_choices[5] = '{3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
      for (int s = 0; s < SITES; s++) begin
        style = random.below(100);
        if (style < blank_percent) begin
          cluster_enable[s] = 0;
          init[s] = 0;
          for (int p = 0; p < PAIRS; p++) begin
            table_a[s][p] = 0;
            table_b[s][p] = 0;
            mode[s][p] = 0;
            enable_select[s][p] = 0;
          end
          for (int k = 0; k < XBAR_OUTPUTS; k++)
            xbar_select[s][k] = 0;
          for (int j = 0; j < INPUTS; j++)
            cb_select[s][j] = 0;
          for (int t = 0; t < SB_OUTPUTS; t++)
            sb_select[s][t] = 0;
          continue;
        end
        cluster_enable[s] = (random.below(100) < 95);
        init[s] = 16'(random.next());
        for (int p = 0; p < PAIRS; p++) begin
          if (random.below(8) == 0) begin
            table_a[s][p] = 16'h0000;
            table_b[s][p] = 16'hFFFF;
          end else begin
            table_a[s][p] = 16'(random.next());
            table_b[s][p] = 16'(random.next());
          end
          mode[s][p] = random.below(4) == 0;
          enable_select[s][p] = 2'(random.below(4));
        end
        for (int k = 0; k < XBAR_OUTPUTS; k++)
          xbar_select[s][k] = 6'((random.below(8) == 0) ? 36 + random.below(28) : random.below(36));
        for (int j = 0; j < INPUTS; j++)
          cb_select[s][j] = 4'(random.next());
        for (int t = 0; t < SB_OUTPUTS; t++)
          sb_select[s][t] = sb_choices[random.below(5)];

        // Turns keep to an order that closes no loop: north outputs take the south side, south
        // outputs the north side, east outputs any side but the east, and west outputs the
        // north or south side. The south row keeps its turn-around tracks off the north side.
        for (int i = 0; i < TRACKS && !turns; i++)
          if (random.below(3) == 0)
            sb_select[s][SOUTH * TRACKS + i] = 3'd1;
        for (int i = 0; i < TRACKS && turns; i++) begin
          if (random.below(3) == 0)
            sb_select[s][NORTH * TRACKS + i] = 3'd2;
          if (random.below(3) == 0)
            sb_select[s][EAST * TRACKS + i] = 3'(1 + random.below(3));
          if (random.below(3) == 0)
            sb_select[s][WEST * TRACKS + i] = random.below(2) ? 3'd1 : 3'd3;
          if (random.below(3) == 0 && (s / FABRIC_COLS > 0 || i < IO_PER_COL))
            sb_select[s][SOUTH * TRACKS + i] = 3'd1;
          if (s / FABRIC_COLS == 0 && i < IO_PER_COL && random.below(2) == 0)
            sb_select[s][SOUTH * TRACKS + i] = 3'd1;
        end
      end
      encode();
      for (int pass = 0; pass < 8; pass++)
        if (hop_violations(message, 1) == 0)
          break;
      encode();
    endfunction

    // cluster rows whose clusters are off and whose switch boxes pass the vertical tracks straight
    // through, so that the fabric I/O reaches the rows above them
    function void straight_channels(int first_row, int rows);
      int s;
      for (int y = first_row; y < first_row + rows; y++) begin
        for (int x = 0; x < FABRIC_COLS; x++) begin
          s = site_of(x, y);
          cluster_enable[s] = 0;
          init[s] = 0;
          for (int p = 0; p < PAIRS; p++) begin
            table_a[s][p] = 0;
            table_b[s][p] = 0;
            mode[s][p] = 0;
            enable_select[s][p] = 0;
          end
          for (int k = 0; k < XBAR_OUTPUTS; k++)
            xbar_select[s][k] = 0;
          for (int j = 0; j < INPUTS; j++)
            cb_select[s][j] = 0;
          for (int i = 0; i < TRACKS; i++) begin
            sb_select[s][NORTH * TRACKS + i] = 3'd2;
            sb_select[s][EAST * TRACKS + i] = 3'd0;
            sb_select[s][SOUTH * TRACKS + i] = 3'd1;
            sb_select[s][WEST * TRACKS + i] = 3'd0;
          end
        end
      end
      encode();
    endfunction

    // every register toggles in every cycle and reads only registers, so every pair keeps ES 0.
    // The channels carry the fabric inputs through straight turns, and the south-row registers
    // drive the fabric outputs.
    function void power_virus();
      int x;
      int y;
      for (int s = 0; s < SITES; s++) begin
        x = s % FABRIC_COLS;
        y = s / FABRIC_COLS;
        cluster_enable[s] = site_has_cluster(s);
        init[s] = 16'hA5C3 ^ 16'(s * 16'h1111);
        for (int p = 0; p < PAIRS; p++) begin
          table_a[s][p] = 16'h5555;
          table_b[s][p] = 16'h00FF;
          mode[s][p] = 0;
          enable_select[s][p] = 0;
          xbar_select[s][5 * p + 0] = 6'(20 + 2 * p);
          xbar_select[s][5 * p + 1] = 6'(20 + (2 * p + 2) % 16);
          xbar_select[s][5 * p + 2] = 6'(20 + (2 * p + 5) % 16);
          xbar_select[s][5 * p + 3] = 6'(20 + (2 * p + 9) % 16);
          xbar_select[s][5 * p + 4] = 6'(20 + 2 * p + 1);
        end
        for (int j = 0; j < INPUTS; j++)
          cb_select[s][j] = 4'((j * 5 + s) % 16);
        for (int i = 0; i < TRACKS; i++) begin
          sb_select[s][NORTH * TRACKS + i] = 3'd2;
          sb_select[s][EAST * TRACKS + i] = 3'd2;
          sb_select[s][WEST * TRACKS + i] = 3'd3;
          // odd fabric outputs show the input chains, even ones the south-row registers
          if (y > 0 || (i < IO_PER_COL && i % 2 == 1))
            sb_select[s][SOUTH * TRACKS + i] = 3'd1;
          else if (i < IO_PER_COL && site_has_cluster(s))
            sb_select[s][SOUTH * TRACKS + i] = 3'(4 + i / 4);
          else
            sb_select[s][SOUTH * TRACKS + i] = 3'd0;
        end
      end
      encode();
    endfunction

    // Every LUT is the parity of its inputs or its inverse, with the polarity taken from a random
    // init bit so that every table bit is written both ways. Every cluster input, register and
    // track is used, so a fault on one of them changes the fabric outputs. Bits 1:0 of the phase
    // pick which quarter of each segment the connection blocks read, so four phases read every
    // track. The phase also picks the turns: horizontal outputs take the vertical tracks in phases
    // 0 to 3, vertical outputs take the horizontal tracks in phases 4 to 11, and from phase 12 on
    // every select is drawn alike and the loops that this closes are broken afterwards. With kept
    // given, only the cluster rows first_row to first_row + rows - 1 take the pattern, and the
    // others keep the frames of kept, so that a load of those rows alone leaves them as they are.
    function void test_pattern(efpga_random random, int phase, efpga_config kept = null,
                               int first_row = 0, int rows = FABRIC_ROWS);
      string message;
      int x;
      int y;
      int shift;
      int order[36];
      int swap;
      int pick;
      int side;
      int first_site;
      int last_site;
      bit vertical_turns;
      vertical_turns = phase >= 4;
      first_site = (kept == null) ? 0 : first_row * FABRIC_COLS;
      last_site = (kept == null) ? SITES : (first_row + rows) * FABRIC_COLS;
      for (int s = first_site; s < last_site; s++) begin
        x = s % FABRIC_COLS;
        y = s / FABRIC_COLS;
        cluster_enable[s] = site_has_cluster(s);
        init[s] = 16'(random.next());
        for (int p = 0; p < PAIRS; p++) begin
          mode[s][p] = random.below(4) == 0;
          table_a[s][p] = init[s][p] ? 16'h9669 : 16'h6996;
          table_b[s][p] = mode[s][p] ? ~table_a[s][p] : table_a[s][p];
          enable_select[s][p] = 2'(random.below(4));
        end

        // crossbar: each cluster input and register once, the rest at random
        for (int k = 0; k < 36; k++)
          order[k] = k;
        for (int k = 35; k > 0; k--) begin
          pick = random.below(k + 1);
          swap = order[k];
          order[k] = order[pick];
          order[pick] = swap;
        end
        for (int k = 0; k < XBAR_OUTPUTS; k++)
          xbar_select[s][k] = 6'((k < 36) ? order[k] : ((random.below(2) == 0) ? 36 + random.below(28) : random.below(36)));

        // connection blocks: input j reads track 4j + shift + 4m with one shift and m per block,
        // so the ten inputs of a block read every track of one residue
        for (int block = 0; block < 2; block++) begin
          shift = (phase + s + block) % 4 + 4 * random.below(4);
          for (int j = 10 * block; j < 10 * block + 10; j++)
            cb_select[s][j] = 4'(shift);
        end

        // switch box: registers and turns, in one of two orders that close no loop except
        // through the turn-arounds at the array edges, or at random
        for (int i = 0; i < TRACKS; i++) begin
          for (side = 0; side < 4; side++)
            sb_select[s][side * TRACKS + i] = 3'(4 + random.below(4));
          if (!vertical_turns) begin
            // as in randomize_fabric, plus west outputs of the east column that take the east side
            if (random.below(2) == 0)
              sb_select[s][NORTH * TRACKS + i] = 3'd2;
            if (random.below(3) == 0)
              sb_select[s][EAST * TRACKS + i] = 3'(1 + random.below(3));
            if (random.below(3) == 0)
              sb_select[s][WEST * TRACKS + i] = random.below(2) ? 3'd1 : 3'd3;
            if (x == FABRIC_COLS - 1 && random.below(2) == 0)
              sb_select[s][WEST * TRACKS + i] = 3'd2;
            if (random.below(2) == 0 && (y > 0 || i < IO_PER_COL))
              sb_select[s][SOUTH * TRACKS + i] = 3'd1;
          end else if (phase >= 12) begin
            // every select alike, turns of any kind
            for (side = 0; side < 4; side++)
              sb_select[s][side * TRACKS + i] = 3'(random.below(8));
          end else begin
            // horizontal outputs run straight, vertical outputs take any side
            if (random.below(2) == 0)
              sb_select[s][EAST * TRACKS + i] = 3'd3;
            if (random.below(2) == 0)
              sb_select[s][WEST * TRACKS + i] = 3'd2;
            if (random.below(3) != 0)
              sb_select[s][NORTH * TRACKS + i] = 3'(1 + random.below(3));
            if (random.below(3) != 0)
              sb_select[s][SOUTH * TRACKS + i] = 3'(1 + random.below(3));
          end
          if (random.below(16) == 0)
            sb_select[s][random.below(4) * TRACKS + i] = 3'd0;
        end
      end
      encode();
      keep_sites(kept, first_site, last_site);

      // any looped output goes back to a register
      for (int pass = 0; pass < 8 && loop_count > 0; pass++) begin
        for (int n = first_site * SB_OUTPUTS; n < last_site * SB_OUTPUTS; n++)
          if (looped[n])
            sb_select[n / SB_OUTPUTS][n % SB_OUTPUTS] = 3'(4 + random.below(4));
        encode();
        keep_sites(kept, first_site, last_site);
      end
      for (int pass = 0; pass < 8; pass++)
        if (hop_violations(message, 1) == 0)
          break;
      encode();
      keep_sites(kept, first_site, last_site);
    endfunction

    // frames of the sites outside first_site to last_site - 1 taken from another image
    function void keep_sites(efpga_config kept, int first_site, int last_site);
      int base;
      if (kept == null)
        return;
      for (int s = 0; s < SITES; s++) begin
        if (s >= first_site && s < last_site)
          continue;
        base = site_first_frame(s);
        for (int w = 0; w < WORDS; w++) begin
          frame[base + w] = kept.frame[base + w];
          written[base + w] = kept.written[base + w];
        end
      end
      decode();
    endfunction
  endclass

  // dynamic state of the fabric
  class efpga_state;
    bit running;
    int reset_left;
    bit fphase;
    bit [15:0] q[SITES];
    bit [15:0] q_known[SITES];
    bit [FABRIC_IO-1:0] fio_out;
    bit [FABRIC_IO-1:0] fio_out_known;
    efpga_config image;
    int born;

    function new(efpga_config start_config = null);
      running = 0;
      reset_left = 0;
      fphase = 0;
      for (int s = 0; s < SITES; s++) begin
        q[s] = 0;
        q_known[s] = 0;
      end
      fio_out = 0;
      fio_out_known = '1;
      image = start_config;
      born = 0;
    endfunction

    function efpga_state copy();
      efpga_state other;
      other = new(image);
      other.running = running;
      other.reset_left = reset_left;
      other.fphase = fphase;
      other.q = q;
      other.q_known = q_known;
      other.fio_out = fio_out;
      other.fio_out_known = fio_out_known;
      other.born = born;
      return other;
    endfunction

    function bit same(efpga_state other);
      if (running != other.running || reset_left != other.reset_left || fphase != other.fphase)
        return 0;
      if (image != other.image || fio_out != other.fio_out || fio_out_known != other.fio_out_known)
        return 0;
      for (int s = 0; s < SITES; s++)
        if (q[s] != other.q[s] || q_known[s] != other.q_known[s])
          return 0;
      return 1;
    endfunction

    function bit agrees(bit [FABRIC_IO-1:0] seen);
      return ((seen ^ fio_out) & fio_out_known) == 0;
    endfunction
  endclass

  // one fabric edge
  class efpga_fabric;
    bit value[SITES * SB_OUTPUTS];
    bit known[SITES * SB_OUTPUTS];

    function void read_source(efpga_state state, int source, bit [FABRIC_IO-1:0] fio_in_reg,
                              output bit v, output bit k);
      if (source >= 0) begin
        v = value[source];
        k = known[source];
      end else if (source == SOURCE_ZERO) begin
        v = 0;
        k = 1;
      end else begin
        v = fio_in_reg[-2 - source];
        k = 1;
      end
    endfunction

    // switch-box outputs from the registers and the fabric input registers
    function void evaluate_tracks(efpga_state state, bit [FABRIC_IO-1:0] fio_in_reg);
      efpga_config c;
      int index;
      int select;
      int r;
      bit v;
      bit k;
      c = state.image;
      for (int s = 0; s < SITES; s++) begin
        for (int o = 0; o < SB_OUTPUTS; o++) begin
          index = s * SB_OUTPUTS + o;
          select = c.sb_select[s][o];
          if (!c.site_known[s]) begin
            value[index] = 0;
            known[index] = 0;
          end else if (select >= 4 && site_has_cluster(s)) begin
            r = 4 * ((o % TRACKS) % 4) + (select - 4);
            value[index] = state.q[s][r];
            known[index] = state.q_known[s][r];
          end else begin
            value[index] = 0;
            known[index] = 1;
          end
        end
      end
      foreach (c.turn_order[n]) begin
        index = c.turn_order[n];
        if (c.looped[index]) begin
          value[index] = 0;
          known[index] = 0;
        end else begin
          read_source(state, c.sb_source[index], fio_in_reg, v, k);
          value[index] = v;
          known[index] = k;
        end
      end
    endfunction

    function void fabric_edge(efpga_state state, bit [FABRIC_IO-1:0] fio_in_reg);
      efpga_config c;
      bit [15:0] next_q[SITES];
      bit [15:0] next_known[SITES];
      bit [INPUTS-1:0] cin;
      bit [INPUTS-1:0] cin_known;
      bit [4:0] lut_in;
      bit [4:0] lut_in_known;
      bit frst;
      bit out_a;
      bit out_b;
      bit known_a;
      bit known_b;
      bit v;
      bit k;
      bit v1;
      bit k1;
      bit enable;
      bit enable_known;
      bit d;
      bit d_known;
      int select;
      int r;
      c = state.image;
      frst = state.reset_left > 0;
      evaluate_tracks(state, fio_in_reg);
      for (int s = 0; s < SITES; s++) begin
        next_q[s] = state.q[s];
        next_known[s] = state.q_known[s];
        if (!c.site_known[s]) begin
          next_known[s] = '0;
          continue;
        end
        if (!site_has_cluster(s) || !c.cluster_enable[s])
          continue;
        for (int j = 0; j < INPUTS; j++) begin
          read_source(state, c.cb_source[s][j], fio_in_reg, v, k);
          cin[j] = v;
          cin_known[j] = k;
        end
        for (int p = 0; p < PAIRS; p++) begin
          for (int i = 0; i < 5; i++) begin
            select = c.xbar_select[s][5 * p + i];
            if (select < INPUTS) begin
              lut_in[i] = cin[select];
              lut_in_known[i] = cin_known[select];
            end else if (select < INPUTS + REGS) begin
              lut_in[i] = state.q[s][select - INPUTS];
              lut_in_known[i] = state.q_known[s][select - INPUTS];
            end else begin
              lut_in[i] = 0;
              lut_in_known[i] = 1;
            end
          end
          if (!c.mode[s][p]) begin
            lut_read(c.table_a[s][p], lut_in[3:0], ~lut_in_known[3:0], out_a, known_a);
            lut_read(c.table_b[s][p], {lut_in[4], lut_in[2:0]}, ~{lut_in_known[4], lut_in_known[2:0]}, out_b, known_b);
          end else begin
            lut_read(c.table_b[s][p], lut_in[3:0], ~lut_in_known[3:0], out_b, known_b);
            lut_read(c.table_a[s][p], lut_in[3:0], ~lut_in_known[3:0], v, k);
            if (lut_in_known[4]) begin
              out_a = lut_in[4] ? out_b : v;
              known_a = lut_in[4] ? known_b : k;
            end else begin
              out_a = v;
              known_a = k && known_b && (v == out_b);
            end
          end

          // pair enable
          case (c.enable_select[s][p])
            0: begin
              enable = 1;
              enable_known = 1;
            end
            1: begin
              enable = state.fphase;
              enable_known = 1;
            end
            default: begin
              enable = state.fphase & cin[16 + c.enable_select[s][p]];
              enable_known = !state.fphase || cin_known[16 + c.enable_select[s][p]];
            end
          endcase
          if (frst) begin
            enable = 1;
            enable_known = 1;
          end

          for (int half = 0; half < 2; half++) begin
            r = 2 * p + half;
            if (frst) begin
              d = c.init[s][r];
              d_known = 1;
            end else begin
              d = half ? out_b : out_a;
              d_known = half ? known_b : known_a;
            end
            if (enable_known) begin
              if (enable) begin
                next_q[s][r] = d;
                next_known[s][r] = d_known;
              end
            end else begin
              next_known[s][r] = d_known && state.q_known[s][r] && (d == state.q[s][r]);
            end
          end
        end
      end

      // fabric outputs leave the south edge
      for (int x = 0; x < FABRIC_COLS; x++) begin
        for (int i = 0; i < IO_PER_COL; i++) begin
          r = sb_index(site_of(x, 0), SOUTH, i);
          state.fio_out[x * IO_PER_COL + i] = value[r];
          state.fio_out_known[x * IO_PER_COL + i] = known[r];
        end
      end
      state.q = next_q;
      state.q_known = next_known;
      state.fphase = frst ? 1'b0 : ~state.fphase;
      if (state.reset_left > 0)
        state.reset_left--;
    endfunction
  endclass

  // bitstream
  class efpga_bitstream;
    bit [31:0] payload[$];
    bit [31:0] pending;
    int pending_bits;
    int codewords;
    int literals;
    int runs;
    int codeword_bit[$];
    int codeword_frame[$];

    function void put_bits(bit [63:0] bits, int count);
      for (int i = count - 1; i >= 0; i--) begin
        pending = {pending[30:0], bits[i]};
        pending_bits++;
        if (pending_bits == 32) begin
          payload.push_back(pending);
          pending = 0;
          pending_bits = 0;
        end
      end
    endfunction

    function void flush();
      if (pending_bits > 0) begin
        payload.push_back(pending << (32 - pending_bits));
        pending = 0;
        pending_bits = 0;
      end
    endfunction

    // the greedy partition: the longest run of pattern words at each word, else a literal
    static function int longest_run(ref bit [31:0] words[$], input int at, output bit [1:0] pattern);
      int length;
      int best;
      bit [1:0] p;
      best = 0;
      if (!is_pattern_word(words[at], pattern))
        return 0;
      length = 1;
      while (at + length < words.size() && words[at + length] == words[at] && length < (1 << MAX_RUN_LOG))
        length++;
      best = 1;
      while (best * 2 <= length)
        best *= 2;
      return best;
    endfunction

    function void encode_coded(ref bit [31:0] words[$]);
      int at;
      int length;
      int log2;
      bit [1:0] pattern;
      payload.delete();
      pending = 0;
      pending_bits = 0;
      codewords = 0;
      literals = 0;
      runs = 0;
      codeword_bit.delete();
      codeword_frame.delete();
      at = 0;
      while (at < words.size()) begin
        length = longest_run(words, at, pattern);
        codewords++;
        codeword_bit.push_back(32 * payload.size() + pending_bits);
        codeword_frame.push_back(at);
        if (length == 0) begin
          put_bits({31'b0, 1'b0, words[at]}, 33);
          literals++;
          at++;
        end else begin
          log2 = $clog2(length);
          put_bits(64'((1 << (log2 + 4)) - 1), log2 + 4);
          put_bits({61'b0, 1'b0, pattern}, 3);
          runs++;
          at += length;
        end
      end
      flush();
    endfunction

    static function bit [31:0] header_format(int format, int first, int count);
      return {4'(format), 4'b0, 12'(first), 12'(count)};
    endfunction

    // a whole stream: header and payload
    static function efpga_bitstream make_stream(efpga_config c, int first, int count, bit coded, ref bit [31:0] stream[$]);
      bit [31:0] words[$];
      efpga_bitstream coder;
      coder = null;
      stream.delete();
      for (int f = first; f < first + count; f++)
        words.push_back(c.frame[f]);
      stream.push_back(SYNC_WORD);
      stream.push_back(header_format(coded ? 1 : 0, first, count));
      if (coded) begin
        coder = new();
        coder.encode_coded(words);
        stream.push_back({12'b0, 20'(coder.payload.size())});
        foreach (coder.payload[i])
          stream.push_back(coder.payload[i]);
      end else begin
        stream.push_back({12'b0, 20'(count)});
        foreach (words[i])
          stream.push_back(words[i]);
      end
      return coder;
    endfunction
  endclass

  // register-side state that CONTROL commands and single-frame writes change. Every command is
  // judged on the state before the accepting edge, with LOADING from the loader and STOPPED from
  // the run control given by the caller.
  class efpga_control;
    bit run;
    bit lock;
    int error;
    int frame_index;
    bit start_taken;

    function new();
      reset();
    endfunction

    function void reset();
      run = 1;
      lock = 0;
      error = ERR_NONE;
      frame_index = 0;
      start_taken = 0;
    endfunction

    function void write_control(bit [31:0] data, bit loading);
      bit failed;
      failed = error != ERR_NONE;
      start_taken = data[CONTROL_START] && !loading && !failed;
      if (data[CONTROL_ABORT] && loading && !failed)
        error = ERR_ABORTED;
      if (data[CONTROL_CLEAR] && !loading)
        error = ERR_NONE;
      if (data[CONTROL_LOCK] && !loading && HAS_LOCK)
        lock = 1;
      run = data[CONTROL_RUN];
    endfunction

    function void write_index(bit [31:0] data);
      frame_index = data[11:0];
    endfunction

    // returns 1 when the frame is written
    function bit write_frame(bit loading, bit stopped);
      bit allowed;
      allowed = !loading && error == ERR_NONE && stopped && !lock && frame_index < TOTAL_FRAMES;
      if (!allowed && error == ERR_NONE)
        error = ERR_REFUSED;
      return allowed;
    endfunction

    function bit [31:0] control_value();
      bit [31:0] value;
      value = '0;
      value[CONTROL_RUN] = run;
      value[CONTROL_LOCK] = lock;
      return value;
    endfunction
  endclass

  // what a stream does to the latch image
  class efpga_decoder;
    int error;
    int first;
    int count;
    int frames_written;
    int length;
    int words_taken;
    int error_word;
    bit [31:0] frame_data[$];

    function new();
      reset();
    endfunction

    function void reset();
      error = ERR_NONE;
      first = 0;
      count = 0;
      frames_written = 0;
      length = 0;
      words_taken = 0;
      error_word = -1;
      frame_data.delete();
    endfunction

    function void fail(int code, int word);
      if (error == ERR_NONE) begin
        error = code;
        error_word = word;
      end
    endfunction

    // decode one whole stream; the payload ends at the header's length or the stream's end
    function void decode(ref bit [31:0] stream[$]);
      int format;
      int bit_at;
      int bit_end;
      int ones;
      int run;
      bit [31:0] literal;
      bit [1:0] pattern;
      reset();
      if (stream.size() < 3) begin
        fail(ERR_SHORT, stream.size());
        return;
      end
      format = stream[1][31:28];
      first = stream[1][23:12];
      count = stream[1][11:0];
      length = stream[2][19:0];
      words_taken = 3;
      if (stream[0] != SYNC_WORD) begin
        fail(ERR_BAD_SYNC, 0);
        return;
      end
      if (format > 1) begin
        fail(ERR_BAD_FORMAT, 1);
        return;
      end
      if (count < 1 || first + count > TOTAL_FRAMES || (format == 0 && length != count) || (format == 1 && length < 1)) begin
        fail(ERR_BAD_RANGE, 2);
        return;
      end
      if (format == 0) begin
        for (int i = 0; i < count; i++) begin
          if (3 + i >= stream.size()) begin
            fail(ERR_SHORT, 3 + i);
            return;
          end
          frame_data.push_back(stream[3 + i]);
          frames_written++;
          words_taken++;
        end
        return;
      end

      // coded payload
      bit_at = 0;
      bit_end = 32 * length;
      if (3 + length > stream.size())
        bit_end = 32 * (stream.size() - 3);
      while (frames_written < count) begin
        if (bit_at >= bit_end) begin
          fail(ERR_SHORT, 3 + bit_at / 32);
          break;
        end
        if (!payload_bit(stream, bit_at)) begin
          bit_at++;
          if (bit_at + 32 > bit_end) begin
            fail(ERR_SHORT, 3 + bit_end / 32);
            break;
          end
          for (int i = 0; i < 32; i++)
            literal[31 - i] = payload_bit(stream, bit_at + i);
          bit_at += 32;
          frame_data.push_back(literal);
          frames_written++;
          continue;
        end
        ones = 0;
        while (bit_at < bit_end && payload_bit(stream, bit_at) && ones < 15) begin
          ones++;
          bit_at++;
        end
        if (ones == 15) begin
          fail(ERR_BAD_PREFIX, 3 + (bit_at - 1) / 32);
          break;
        end
        if (bit_at >= bit_end) begin
          fail(ERR_SHORT, 3 + bit_end / 32);
          break;
        end
        bit_at++;
        if (ones < 4) begin
          fail(ERR_BAD_PREFIX, 3 + (bit_at - 1) / 32);
          break;
        end
        if (bit_at + 2 > bit_end) begin
          fail(ERR_SHORT, 3 + bit_end / 32);
          break;
        end
        pattern = {payload_bit(stream, bit_at), payload_bit(stream, bit_at + 1)};
        bit_at += 2;
        run = 1 << (ones - 4);
        if (frames_written + run > count) begin
          fail(ERR_OVERRUN, 3 + (bit_at - 1) / 32);
          break;
        end
        for (int i = 0; i < run; i++) begin
          frame_data.push_back(pattern_word(pattern));
          frames_written++;
        end
      end
      if (error == ERR_NONE)
        words_taken = 3 + length;
    endfunction

    static function bit payload_bit(ref bit [31:0] stream[$], input int position);
      return stream[3 + position / 32][31 - position % 32];
    endfunction

    // ABORT or a refused single-frame write sends no frame at the edge that accepts it, and a
    // codeword error is decided only once every frame of the earlier codewords has been sent. A
    // load that such a halt meets ends with the halt's code and at most those frames, or, when the
    // stream's error came first, with that error and all of them.
    function bit halt_allows(int halt_code, int code, int frames);
      if (code == halt_code)
        return frames >= 0 && frames <= frames_written;
      return error != ERR_NONE && code == error && frames == frames_written;
    endfunction

    // frames that the load writes into an image
    function void apply(efpga_config c);
      for (int i = 0; i < frames_written; i++)
        c.set_frame(first + i, frame_data[i]);
      c.decode();
    endfunction
  endclass

endpackage
