  // control state that the bench keeps for its own commands
  bit run_bit = 1;
  longint h0_edge = 0;
  longint last_word_edge = 0;

  // power-up with both resets held together for the power-up length, then an idle, empty fabric
  localparam int POWER_UP_CYCLES = 32;

  task automatic power_up();
    fclk_rst_n = 0;
    cfgclk_rst_n = 0;
    latest = new();
    tracker_reset(12);
    tracking = 1;
    wait_cfg(4);
    monitor_on = 1;
    wait_cfg(POWER_UP_CYCLES - 4);
    fclk_rst_n = 1;
    cfgclk_rst_n = 1;
    wait_cfg(8);
    run_bit = 1;
  endtask

  task automatic write_control(bit run, bit abort = 0, bit clear = 0, bit start = 0, bit lock = 0);
    reg_write(REG_CONTROL, {27'b0, lock, start, clear, abort, run});
    run_bit = run;
  endtask

  task automatic expect_error_code(int code, string what);
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'(code), what);
    expect_reg(REG_STATUS, 32'h18, (code != 0) ? 32'h18 : 32'h0, {what, ", ERROR and DRAINING bits"});
  endtask

  // stream words taken at the edges recorded for the load figures
  task automatic send_timed(ref bit [31:0] words[$], input int idle_percent = 0);
    int index;
    int waited;
    index = stream_start_index;
    stream_start_index = 0;
    stream_abandon = 0;
    waited = 0;
    stream_accepted = index;
    while (index < words.size() && !stream_abandon) begin
      @(negedge cfgclk);
      if (idle_percent > 0 && stream_random.below(100) < idle_percent) begin
        cfg_valid = 0;
        continue;
      end
      cfg_valid = 1;
      cfg_data = words[index];
      @(posedge cfgclk);
      if (cfg_ready === 1'b1) begin
        if (index == 0)
          h0_edge = cfg_cycle + 1;
        last_word_edge = cfg_cycle + 1;
        index++;
        stream_accepted++;
        waited = 0;
      end else begin
        waited++;
        if (waited > 3000) begin
          fail($sformatf("stream word %0d not taken", index));
          break;
        end
      end
    end
    @(negedge cfgclk);
    cfg_valid = 0;
    cfg_data = '0;
  endtask

  // a stream that must complete, with the counters and the fabric restart checked
  task automatic load_stream(ref bit [31:0] stream[$], input string what, input int idle_percent = 0,
                             input bit check_rule = 1, output longint cycles);
    efpga_decoder decoder;
    efpga_config next;
    logic [31:0] data;
    longint seen;
    int mark;
    int mode;
    decoder = new();
    decoder.decode(stream);
    if (decoder.error != ERR_NONE)
      fail($sformatf("%s: the model rejects the stream with error %0d", what, decoder.error));
    next = latest.copy();
    decoder.apply(next);

    // The stopped fabric ignores its inputs, so they hold through the load. Changing inputs would
    // keep the simulator evaluating every channel at every fclk edge of the load.
    mode = input_mode;
    input_mode = 0;
    void'(open_window());
    allow_stop = 1;
    send_timed(stream, idle_percent);

    // the restart can follow at once
    if (check_rule)
      use_image(next);
    else
      latest = next;
    mark = open_window();
    allow_start = run_bit;
    wait_status(32'h0000_000B, 32'h2, 2500, {what, ": load end"}, seen);
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 0, {what, ": ERROR"});
    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'(stream.size()), {what, ": LOAD_WORDS"});
    expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'(decoder.frames_written), {what, ": LOAD_FRAMES"});
    // the load ends with its last word or its last frame, whichever is later
    reg_read(REG_LOAD_CYCLES, data);
    cycles = data;
    if (data < last_word_edge - h0_edge || data < decoder.frames_written
        || data > last_word_edge - h0_edge + decoder.frames_written + 40)
      fail($sformatf("%s: LOAD_CYCLES %0d, words taken from edge %0d to %0d", what, data, h0_edge,
                     last_word_edge));
    input_mode = mode;
    if (run_bit) begin
      wait_status(32'h0000_0024, 32'h4, 200, {what, ": running"}, seen);
      require_started(mark, what);
    end else begin
      wait_status(32'h0000_0024, 32'h20, 200, {what, ": stopped"}, seen);
      require_stopped(mark, what);
    end
    allow_stop = 0;
    allow_start = 0;
  endtask

  task automatic load_image(efpga_config target, int first, int count, bit coded, string what,
                            int idle_percent = 0, output longint cycles);
    bit [31:0] stream[$];
    void'(efpga_bitstream::make_stream(target, first, count, coded, stream));
    load_stream(stream, what, idle_percent, 1, cycles);
  endtask

  // stop and start through RUN, keeping user state and phase
  task automatic pause_fabric(string what);
    longint seen;
    int mark;
    mark = open_window();
    allow_stop = 1;
    write_control(0);
    wait_status(32'h0000_0024, 32'h20, 200, {what, ": stop"}, seen);
    require_stopped(mark, what);
    allow_stop = 0;
  endtask

  task automatic resume_fabric(string what, bit with_reset = 0);
    longint seen;
    int mark;
    mark = open_window();
    allow_resume = !with_reset;
    allow_start = with_reset;
    write_control(1);
    wait_status(32'h0000_0024, 32'h4, 200, {what, ": resume"}, seen);
    require_started(mark, what);
    allow_resume = 0;
    allow_start = 0;
  endtask

  task automatic start_command(string what, bit abort = 0, bit lock = 0);
    longint seen;
    int mark;
    mark = open_window();
    allow_stop = 1;
    allow_start = run_bit;
    write_control(run_bit, abort, 0, 1, lock);
    wait_cfg(30);
    if (run_bit) begin
      wait_status(32'h0000_0026, 32'h6, 300, {what, ": start"}, seen);
      require_started(mark, what);
    end
    allow_stop = 0;
    allow_start = 0;
  endtask

  task automatic run_fabric(int cycles, int mode = 2);
    input_mode = mode;
    wait_fclk(cycles);
  endtask

  function automatic void check_tracking(string what);
    if (!tracking)
      fail($sformatf("%s: the model lost the fabric", what));
  endfunction

  // workload: the power virus

  task automatic test_workload();
    efpga_config virus;
    bit [31:0] stream[$];
    longint cycles;
    logic [31:0] words;
    bit [95:0] previous;
    int toggles;
    int edges;
    realtime window_start;

    virus = new();
    virus.power_virus();
    input_mode = 1;
    void'(efpga_bitstream::make_stream(virus, 0, TOTAL_FRAMES, 0, stream));
    load_stream(stream, "virus load", 0, 1, cycles);
    reg_read(REG_LOAD_WORDS, words);
    $display("FIGURE load_cycles %0d", cycles);
    $display("FIGURE load_words %0d", words);
    if (real'(cycles) > 1.05 * real'(words))
      fail($sformatf("raw load takes %0d cycles for %0d words", cycles, words));

    // sustained run: every fabric output toggles at every edge
    wait_fclk(20);
    window_start = $realtime;
    $display("FIGURE power_start_ns %0d", longint'(window_start));
    toggles = 0;
    edges = 0;
    repeat (300) begin
      previous = fio_out;
      @(negedge fclk);
      edges++;
      if ((fio_out ^ previous) !== {96{1'b1}})
        toggles++;
    end
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    if (toggles != 0)
      fail($sformatf("fabric outputs missed a toggle at %0d of %0d edges", toggles, edges));
    check_tracking("virus run");
  endtask

  // coded loads of random configurations

  task automatic test_coded();
    efpga_random random;
    efpga_config image;
    efpga_config channels;
    longint cycles;
    int first;
    int count;
    int half;
    int lowest;
    int phases[];
    random = new(seed * 101 + 3);

    // Ten test patterns in each seed: two with horizontal turns, four with vertical turns and four
    // with turns at random, so that both seeds together read every track in each turn order. The
    // 4 x 4 keeps its runs within the bench time with five patterns in each seed. The first three
    // are in tile rows 2 and 3, which the fabric I/O reaches through straight channels in rows 0 and
    // 1 (the first of them is the whole-fabric coded load below), and the last two in rows 0 and 1.
    // Each pair of rows takes the four quarters of the segments over both seeds.
    half = 2 * ((seed - 1) % 2);
    if (TILES == 8)
      phases = {half, half + 1, 2 * half + 4, 2 * half + 5, 2 * half + 6, 2 * half + 7,
                2 * half + 12, 2 * half + 13, 2 * half + 14, 2 * half + 15};
    else if (half == 0)
      phases = {5, 14, 3, 0, 13};
    else
      phases = {11, 16, 1, 2, 15};

    // the whole fabric, then a range of whole cluster positions
    for (int trial = 0; trial < 2; trial++) begin
      image = new();
      if (trial == 0 && TILES > 8) begin
        channels = new();
        channels.straight_channels(0, 2 * GRID_ROWS);
        image.test_pattern(random, phases[0], channels, 2 * GRID_ROWS, FABRIC_ROWS - 2 * GRID_ROWS);
      end else begin
        image.randomize_fabric(random, (trial == 1) ? 40 : 5, 1);
      end
      if (trial == 0) begin
        first = 0;
        count = TOTAL_FRAMES;
      end else begin
        // in tile rows 2 and 3 on the 4 x 4, to keep the channels to them
        lowest = (TILES > 8) ? TWO_ROW_FRAMES / WORDS : 0;
        first = WORDS * (lowest + random.below(SITES - 4 - lowest));
        count = WORDS * (1 + random.below(4));
      end
      load_image(image, first, count, 1, $sformatf("coded load %0d", trial), (trial == 1) ? 30 : 0, cycles);
      $display("coded load of frames %0d to %0d: %0d stream words", first, first + count - 1, stream_accepted);
      $display("FIGURE coded_load_cycles %0d", cycles);
      run_fabric(120, 2);
      check_tracking("coded run");
    end

    // pause, resume and START keep to the model
    pause_fabric("coded pause");
    run_fabric(21, 2);
    resume_fabric("coded resume");
    run_fabric(60, 2);
    start_command("coded start");
    run_fabric(60, 2);
    check_tracking("coded");

    foreach (phases[n]) begin
      if (TILES == 8)
        pattern_load(phases[n]);
      else if (n > 0)
        pattern_load(phases[n], (n < 3) ? 2 : 0, 2);
      if (n == ((TILES == 8) ? 0 : 3))
        refused_write_check();
    end
  endtask

  // test pattern in tile rows first_row to first_row + rows - 1, the other rows kept, compared at
  // every edge with random fabric inputs
  task automatic pattern_load(int phase, int first_row = 0, int rows = TILE_ROWS);
    efpga_random random;
    efpga_config image;
    longint cycles;
    string what;
    int row_frames;
    what = $sformatf("test pattern %0d in tile rows %0d to %0d", phase, first_row, first_row + rows - 1);
    random = new(seed * 37 + phase);
    image = new();
    if (rows < TILE_ROWS)
      image.test_pattern(random, phase, latest, first_row * GRID_ROWS, rows * GRID_ROWS);
    else
      image.test_pattern(random, phase);
    row_frames = TILE_COLS * POSITIONS * WORDS;
    load_image(image, first_row * row_frames, rows * row_frames, 0, what, 0, cycles);
    run_fabric(160, 2);
    check_tracking(what);
  endtask

  // the tables of a pair whose register drives a fabric output, so that a write shows there
  function automatic int output_table_frame();
    int site;
    int select;
    for (int x = 0; x < FABRIC_COLS; x++)
      for (int i = 0; i < IO_PER_COL; i++) begin
        site = site_of(x, 0);
        select = latest.sb_select[site][SOUTH * TRACKS + i];
        if (select >= 4)
          return site_first_frame(site) + 2 * ((4 * (i % 4) + select - 4) / 2);
      end
    return -1;
  endfunction

  // A single-frame write while an error stands must leave the frame alone
  task automatic refused_write_check();
    int index;
    index = output_table_frame();
    if (index < 0) begin
      fail("no register drives a fabric output in the test pattern");
      return;
    end
    pause_fabric("pattern pause");
    single_write(TOTAL_FRAMES + 3, 32'h0);
    expect_error_code(ERR_REFUSED, "frame index out of range before the refused write");
    single_write(index, 32'h0);
    expect_error_code(ERR_REFUSED, "single-frame write while an error stands");
    write_control(0, 0, 1, 0);
    expect_error_code(ERR_NONE, "CLEAR after the refused write");
    resume_fabric("resume after the refused write");
    run_fabric(80, 2);
    check_tracking("refused single-frame write");
  endtask

  // user designs: local logic, and hops across tiles under the fphase rule

  function automatic void hop(efpga_config c, int x, int y, int r, int side, int to_x, int to_y,
                              int to_pair, int to_input, int lane = 0);
    int track;
    int segment;
    int j;
    track = c.drive_register(x, y, r, side, lane);
    segment = (side == EAST || side == NORTH) ? track : 20 + track;
    j = c.input_for_track((side == EAST || side == WEST) ? 0 : 1, segment);
    if (j < 0 || !c.connect_input(to_x, to_y, j, segment))
      fail($sformatf("no connection-block input for track %0d", segment));
    c.set_input(to_x, to_y, to_pair, to_input, j);
  endfunction

  function automatic efpga_config user_design();
    efpga_config c;
    int j;
    int track;
    c = new();
    for (int x = 0; x < 3; x++)
      for (int y = 0; y < 3; y++)
        c.enable_cluster(x, y);

    // local counter in (0,0), pairs 0 and 1, every edge
    c.set_pair(0, 0, 0, 16'h5555, 16'h6666, 0, 0);
    c.set_input(0, 0, 0, 0, 20);
    c.set_input(0, 0, 0, 1, 21);
    c.set_input(0, 0, 0, 2, 63);
    c.set_input(0, 0, 0, 3, 63);
    c.set_input(0, 0, 0, 4, 63);
    c.set_pair(0, 0, 1, 16'h7878, 16'h7F80, 1, 0);
    c.set_input(0, 0, 1, 0, 20);
    c.set_input(0, 0, 1, 1, 21);
    c.set_input(0, 0, 1, 2, 22);
    c.set_input(0, 0, 1, 3, 23);
    c.set_input(0, 0, 1, 4, 25);
    c.set_init(0, 0, 1, 1);

    // fabric input 3 through CBY into pair 2 of (0,0), any enable
    j = c.input_for_track(1, 3);
    void'(c.connect_input(0, 0, j, 3));
    c.set_pair(0, 0, 2, 16'hAAAA, 16'h6666, 0, 0);
    c.set_input(0, 0, 2, 0, j);
    c.set_input(0, 0, 2, 1, 24);
    c.set_input(0, 0, 2, 2, 63);
    c.set_input(0, 0, 2, 3, 63);
    c.set_input(0, 0, 2, 4, 63);

    // (0,0) registers 0, 4 and 5 to the fabric outputs of column 0
    void'(c.drive_register(0, 0, 0, SOUTH, 0));
    void'(c.drive_register(0, 0, 4, SOUTH, 0));
    void'(c.drive_register(0, 0, 5, SOUTH, 1));

    // pipeline on fphase: fabric input 7 into (0,0) pair 3, then hops east into tile 1, north
    // across the tile rows, west with a turn, and south through turns to the fabric outputs
    j = c.input_for_track(1, 7);
    void'(c.connect_input(0, 0, j, 7));
    c.set_pair(0, 0, 3, 16'hAAAA, 16'h5555, 0, 1);
    c.set_input(0, 0, 3, 0, j);
    c.set_input(0, 0, 3, 4, 27);
    hop(c, 0, 0, 6, EAST, 1, 0, 0, 0);
    c.set_pair(1, 0, 0, 16'hAAAA, 16'h9999, 0, 1);
    c.set_input(1, 0, 0, 1, 21);
    hop(c, 1, 0, 0, EAST, 2, 0, 1, 0);
    c.set_pair(2, 0, 1, 16'h5555, 16'h6666, 0, 1);
    c.set_input(2, 0, 1, 1, 23);
    hop(c, 2, 0, 2, NORTH, 2, 1, 2, 0, 1);
    c.set_pair(2, 1, 2, 16'hAAAA, 16'h6666, 0, 1);
    c.set_input(2, 1, 2, 1, 25);
    hop(c, 2, 1, 4, NORTH, 2, 2, 3, 0, 2);
    c.set_pair(2, 2, 3, 16'hAAAA, 16'h6666, 1, 1);
    c.set_input(2, 2, 3, 1, 27);
    c.set_input(2, 2, 3, 4, 26);

    // (2,2) register 6 west onto h(2,2), turned south at SB(1,2) into CBY of (1,2)
    track = c.drive_register(2, 2, 6, WEST);
    c.drive_turn(1, 2, SOUTH, track, EAST);
    j = c.input_for_track(1, 20 + track);
    void'(c.connect_input(1, 2, j, 20 + track));
    c.set_pair(1, 2, 4, 16'hAAAA, 16'h5555, 0, 1);
    c.set_input(1, 2, 4, 0, j);
    c.set_input(1, 2, 4, 4, 29);

    // (1,2) register 8 south through turns at SB(1,1) and SB(1,0) to a fabric output
    track = c.drive_register(1, 2, 8, SOUTH);
    c.drive_turn(1, 1, SOUTH, track, NORTH);
    c.drive_turn(1, 0, SOUTH, track, NORTH);

    // routed enables: (0,0) pair 4 toggles on fphase and enables (0,1) pairs 0 and 1
    c.set_pair(0, 0, 4, 16'h5555, 16'h5555, 0, 1);
    c.set_input(0, 0, 4, 0, 28);
    track = c.drive_register(0, 0, 8, NORTH, 1);
    if (!c.connect_input(0, 1, 18, track))
      fail("no route for the routed enable");
    track = c.drive_register(0, 0, 9, NORTH, 0);
    if (!c.connect_input(0, 1, 19, track))
      fail("no route for the second routed enable");
    c.set_pair(0, 1, 0, 16'h5555, 16'h6666, 0, 2);
    c.set_input(0, 1, 0, 0, 20);
    c.set_input(0, 1, 0, 1, 21);
    c.set_pair(0, 1, 1, 16'h5555, 16'h6666, 0, 3);
    c.set_input(0, 1, 1, 0, 22);
    c.set_input(0, 1, 1, 1, 23);
    track = c.drive_register(0, 1, 0, SOUTH, 1);
    c.drive_turn(0, 0, SOUTH, track, NORTH);
    track = c.drive_register(0, 1, 2, SOUTH, 2);
    c.drive_turn(0, 0, SOUTH, track, NORTH);

    // column 2 shows registers of (2,0) and (2,1)
    void'(c.drive_register(2, 0, 3, SOUTH, 0));
    for (int r = 4; r < 6; r++) begin
      track = c.drive_register(2, 1, r, SOUTH, r - 3);
      c.drive_turn(2, 0, SOUTH, track, NORTH);
    end
    for (int r = 0; r < 16; r++)
      c.set_init(2, 1, r, r[0]);

    // ES 0 registers on fabric outputs that no cluster reads back
    c.set_pair(2, 0, 3, 16'h5555, 16'h0000, 0, 0);
    c.set_input(2, 0, 3, 0, 26);
    void'(c.drive_register(2, 0, 6, SOUTH, 0));

    // (1,0) register 2 toggles only while its input c, at constant select 47, reads 0
    c.set_pair(1, 0, 1, 16'hA5A5, 16'h0000, 0, 0);
    c.set_input(1, 0, 1, 0, 22);
    c.set_input(1, 0, 1, 2, 47);
    void'(c.drive_register(1, 0, 2, SOUTH, 0));

    // straight south turn at SB(5,0) on a turn-around track: (5,1) register 8 down track 14,
    // back north at the south edge into CBY of (5,0), and out on fabric output 60
    c.enable_cluster(5, 1);
    c.set_pair(5, 1, 4, 16'h5555, 16'h5555, 0, 1);
    c.set_input(5, 1, 4, 0, 28);
    track = c.drive_register(5, 1, 8, SOUTH, 3);
    c.drive_turn(5, 0, SOUTH, track, NORTH);
    c.enable_cluster(5, 0);
    j = c.input_for_track(1, track);
    if (!c.connect_input(5, 0, j, track))
      fail("no connection-block input for the turned-around track");
    c.set_pair(5, 0, 0, 16'hAAAA, 16'h5555, 0, 1);
    c.set_input(5, 0, 0, 0, j);
    void'(c.drive_register(5, 0, 0, SOUTH, 0));

    // pipeline on fphase up column 3 from fabric input 45, a hop across every tile-row boundary,
    // round the north turn-around of the top row and down through straight turns to output 46
    for (int y = 0; y < FABRIC_ROWS; y++) begin
      c.enable_cluster(3, y);
      c.set_pair(3, y, 5, 16'hAAAA, 16'h5555, 0, 1);
    end
    j = c.input_for_track(1, 9);
    void'(c.connect_input(3, 0, j, 9));
    c.set_input(3, 0, 5, 0, j);
    for (int y = 0; y + 1 < FABRIC_ROWS; y++)
      hop(c, 3, y, 10, NORTH, 3, y + 1, 5, 0, y % 4);
    track = c.drive_register(3, FABRIC_ROWS - 1, 11, NORTH, 2);
    for (int y = FABRIC_ROWS - 1; y >= 0; y--)
      c.drive_turn(3, y, SOUTH, track, NORTH);
    c.encode();
    return c;
  endfunction

  // a raw stream of frames first to first + count - 1, with words past this array's last frame
  // made up, since they are never written
  function automatic void raw_stream(efpga_config c, int first, int count, ref bit [31:0] stream[$]);
    stream.delete();
    stream.push_back(SYNC_WORD);
    stream.push_back(efpga_bitstream::header_format(0, first, count));
    stream.push_back(32'(count));
    for (int f = first; f < first + count; f++)
      stream.push_back((f < TOTAL_FRAMES) ? c.frame[f] : 32'(f) ^ 32'h5A5A_0000);
  endfunction

  // a single-frame write to a paused fabric, which then resumes with it
  task automatic paused_write(int index, bit [31:0] data, string what);
    efpga_config changed;
    pause_fabric(what);
    single_write(index, data);
    expect_error_code(ERR_NONE, what);
    changed = latest.copy();
    changed.set_frame(index, data);
    changed.decode();
    use_image(changed);
    resume_fabric(what);
    run_fabric(60, 2);
  endtask

  // A stream for the other array: one that ends within frame 864 is a whole 2 x 4 load and writes
  // tile rows 0 and 1 of the 4 x 4 alone, and one that runs past it is refused by the 2 x 4 with
  // BAD_RANGE (no frame written, the fabric kept running). Each array checks its own answer.
  task automatic other_array_stream(ref bit [31:0] stream[$], input string what);
    efpga_decoder decoder;
    longint cycles;
    int first;
    int count;
    decoder = new();
    decoder.decode(stream);
    first = stream[1][23:12];
    count = stream[1][11:0];
    if (decoder.error != ((first + count > TOTAL_FRAMES) ? ERR_BAD_RANGE : ERR_NONE))
      fail($sformatf("%s: the model gives error %0d for frames %0d to %0d", what, decoder.error, first,
                     first + count - 1));
    if (decoder.error != ERR_NONE) begin
      stream_error(stream, what, 1);
    end else begin
      load_stream(stream, what, 0, 1, cycles);
      expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'(count), {what, ": frames"});
    end
    run_fabric(60, 2);
  endtask

  task automatic test_user();
    efpga_config user_image;
    efpga_config other;
    bit [31:0] stream[$];
    longint cycles;

    // tiles 0 to 2 raw, tiles 4 and 5 coded, and column 3 in each further tile row, tile (1, r),
    // alternately raw and coded
    user_image = user_design();
    load_image(user_image, 0, 12 * WORDS, 0, "user design south", 0, cycles);
    load_image(user_image, 16 * WORDS, 8 * WORDS, 1, "user design north", 0, cycles);
    for (int r = 2; r < TILE_ROWS; r++)
      load_image(user_image, (r * TILE_COLS + 1) * POSITIONS * WORDS, POSITIONS * WORDS, r % 2,
                 $sformatf("user design, tile row %0d", r), 0, cycles);
    run_fabric(200, 2);
    pause_fabric("user pause");
    run_fabric(13, 2);
    resume_fabric("user resume");
    run_fabric(150, 2);
    check_tracking("user design");

    // single-frame writes in the top two tile rows: register 11 of the top of column 3 follows
    // its input, then register 10 two cluster rows down inverts it
    paused_write(site_first_frame(site_of(3, FABRIC_ROWS - 1)) + 10, {16'hAAAA, 16'hAAAA},
                 "single-frame write in the top tile row");
    paused_write(site_first_frame(site_of(3, FABRIC_ROWS - 3)) + 10, {16'h5555, 16'h5555},
                 "single-frame write in the tile row below the top");
    check_tracking("single-frame writes");

    // a 2 x 4 stream that inverts pair 2 of (0,0), then a stream from word 22 of the last position
    // of tile 7 to the end of tile 9 that inverts pair 5 of (3,4) on the 4 x 4
    other = latest.copy();
    other.set_frame(site_first_frame(site_of(0, 0)) + 4, {16'h6666, 16'h5555});
    other.decode();
    raw_stream(other, 0, TWO_ROW_FRAMES, stream);
    other_array_stream(stream, "2 x 4 stream");
    other = latest.copy();
    if (FABRIC_ROWS > 2 * GRID_ROWS) begin
      other.set_frame(site_first_frame(site_of(3, 2 * GRID_ROWS)) + 10, {16'h5555, 16'h5555});
      other.decode();
    end
    raw_stream(other, TWO_ROW_FRAMES - 5, (2 * TILE_COLS + 2) * POSITIONS * WORDS - TWO_ROW_FRAMES + 5, stream);
    other_array_stream(stream, "4 x 4 stream across tile rows 1 and 2");
    check_tracking("streams for the other array");
  endtask

  // register port

  // 0x4546, the array's tile count in bits 15:12 as 8 << field, the clusters a tile in bits 11:8 and
  // the revision in bits 7:0 (0x45460403 and 0x45461403 at revision 0x03)
  function automatic bit [31:0] id_expected();
    bit [3:0] array_code;
    array_code = (TILES == 16) ? 4'h1 : 4'h0;
    return {16'h4546, array_code, 4'(CLUSTERS), 8'(REVISION)};
  endfunction

  task automatic single_write(int index, bit [31:0] data);
    reg_write(REG_FRAME_INDEX, 32'(index));
    reg_write(REG_FRAME_DATA, data);
  endtask

  task automatic test_regport();
    logic [31:0] data;
    efpga_config image;
    efpga_config changed;
    efpga_random random;
    bit [31:0] stream[$];
    longint cycles;
    longint seen;
    int site;
    int index;
    logic [9:0] unlisted[7] = '{10'h009, 10'h00F, 10'h010, 10'h101, 10'h201, 10'h207, 10'h3FF};
    random = new(seed + 29);

    // reset values and the address decode
    expect_reg(REG_ID, 32'hFFFF_FFFF, id_expected(), "ID");
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL reset");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS reset");
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR reset");
    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h0, "LOAD_WORDS reset");
    expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'h0, "LOAD_FRAMES reset");
    expect_reg(REG_LOAD_CYCLES, 32'hFFFF_FFFF, 32'h0, "LOAD_CYCLES reset");
    expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'h0, "FRAME_INDEX reset");
    expect_reg(REG_FRAME_DATA, 32'hFFFF_FFFF, 32'h0, "FRAME_DATA reads 0");
    foreach (unlisted[i]) begin
      logic [9:0] address;
      address = unlisted[i];
      reg_write(address, 32'hFFFF_FFFF);
      expect_reg(address, 32'hFFFF_FFFF, 32'h0, $sformatf("unlisted address %h", address));
    end
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after unlisted writes");
    expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'h0, "FRAME_INDEX after unlisted writes");

    // read-only registers ignore writes, write data never shows on reg_rdata
    for (int a = 0; a < 7; a++) begin
      if (a == 1)
        continue;
      reg_access(1, 10'(a), 32'h5A5A_F0F0, data);
      if (data !== 32'h0)
        fail($sformatf("write of register %0d acknowledged with data %h", a, data));
    end
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS after write");
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after write");

    // FRAME_INDEX keeps 12 bits, CONTROL keeps RUN, commands read 0
    reg_write(REG_FRAME_INDEX, 32'hFFFF_FFFF);
    expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'hFFF, "FRAME_INDEX width");
    reg_write(REG_FRAME_INDEX, 32'h0000_0ABC);
    expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'hABC, "FRAME_INDEX value");
    write_control(0, 1, 0, 0);
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL RUN cleared");
    reg_write(REG_CONTROL, HAS_LOCK ? 32'hFFFF_FFE1 : 32'hFFFF_FFF1);
    run_bit = 1;
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL RUN set, commands read 0");
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ABORT and START with no load");

    // back-to-back reads: the monitor checks reg_ack in every cycle
    for (int n = 0; n < 6; n++)
      reg_access(0, REG_ID, 0, data, 1);
    reg_release();
    if (data !== ID_VALUE)
      fail("back-to-back reads");

    // a single-frame write with no configuration: performed, never starts the fabric
    single_write(5, 32'h1234_5678);
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "single-frame write on an empty fabric");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS after the single-frame write");
    latest.set_frame(5, 32'h1234_5678);

    // FRAME_INDEX out of range is refused
    single_write(TOTAL_FRAMES, 32'h1);
    expect_error_code(ERR_REFUSED, "frame index out of range");
    write_control(1, 0, 1, 0);
    expect_error_code(ERR_NONE, "CLEAR after REFUSED");

    // the array's last frame, and frame 864, which only the 4 x 4 has
    single_write(TOTAL_FRAMES - 1, 32'hC3C3_5A5A);
    expect_error_code(ERR_NONE, "single-frame write of the last frame");
    latest.set_frame(TOTAL_FRAMES - 1, 32'hC3C3_5A5A);
    single_write(TWO_ROW_FRAMES, 32'h0F0F_0F0F);
    if (TWO_ROW_FRAMES < TOTAL_FRAMES) begin
      expect_error_code(ERR_NONE, "single-frame write of frame 864");
      latest.set_frame(TWO_ROW_FRAMES, 32'h0F0F_0F0F);
    end else begin
      expect_error_code(ERR_REFUSED, "single-frame write of frame 864");
      write_control(1, 0, 1, 0);
      expect_error_code(ERR_NONE, "CLEAR after frame 864");
    end

    // load with RUN = 0, then single-frame writes while the restart is pending
    image = new();
    image.randomize_fabric(random);
    write_control(0);
    load_image(image, 0, 4 * WORDS, 1, "regport load", 0, cycles);
    changed = latest.copy();
    for (int n = 0; n < 6; n++) begin
      site = site_of(random.below(2), 0);
      index = site_first_frame(site) + 2 * random.below(PAIRS);
      data = random.next();
      single_write(index, data);
      changed.set_frame(index, data);
      expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "single-frame write while stopped");
    end
    changed.decode();
    use_image(changed);
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h22, "single-frame writes keep VALID, fabric stopped");
    wait_fclk(40);
    expect_reg(REG_STATUS, 32'h0000_0024, 32'h20, "the fabric stays stopped");
    resume_fabric("RUN after single-frame writes", 1);
    run_fabric(60, 2);

    // refused on a running fabric, which keeps running
    single_write(7, 32'hFFFF_FFFF);
    expect_error_code(ERR_REFUSED, "single-frame write on a running fabric");
    expect_reg(REG_STATUS, 32'h0000_0006, 32'h6, "fabric keeps running after REFUSED");
    run_fabric(40, 2);
    write_control(1, 0, 1, 0);
    expect_error_code(ERR_NONE, "CLEAR");

    // paused fabric: written, stays paused, resumes without reset with the new word
    pause_fabric("regport pause");
    site = site_of(random.below(2), 0);
    index = site_first_frame(site) + 2 * random.below(PAIRS);
    data = random.next();
    single_write(index, data);
    changed = latest.copy();
    changed.set_frame(index, data);
    changed.decode();
    use_image(changed);
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "single-frame write on a paused fabric");

    // while an error stands every single-frame write is refused and the first error kept
    single_write(TOTAL_FRAMES + 5, 32'h0);
    expect_error_code(ERR_REFUSED, "frame index out of range while paused");
    single_write(index, ~data);
    expect_error_code(ERR_REFUSED, "single-frame write while an error stands");
    write_control(0, 0, 1, 0);
    expect_error_code(ERR_NONE, "CLEAR while paused");
    wait_fclk(40);
    expect_reg(REG_STATUS, 32'h0000_0026, 32'h22, "paused fabric stays paused");
    resume_fabric("resume after single-frame write");
    run_fabric(60, 2);

    // refused during a stream load, which ends like an abort
    image = new();
    image.randomize_fabric(random);
    void'(efpga_bitstream::make_stream(image, 0, 4 * WORDS, 0, stream));
    void'(open_window());
    allow_stop = 1;
    fork
      send_timed(stream, 50);
      begin
        wait_cfg(60);
        single_write(9, 32'hDEAD_BEEF);
        draining_expected = 1;
      end
    join
    expect_error_code(ERR_REFUSED, "single-frame write during a load");
    expect_reg(REG_STATUS, 32'h0000_0007, 32'h0, "load ended by REFUSED");
    reg_read(REG_LOAD_FRAMES, data);
    require_stopped(epoch, "REFUSED load");
    allow_stop = 0;
    if (data == 0 || data >= 4 * WORDS)
      fail($sformatf("REFUSED load sent %0d frames", data));
    changed = latest.copy();
    for (int f = 0; f < data; f++)
      changed.set_frame(f, image.frame[f]);
    changed.decode();
    latest = changed;
    draining_expected = 0;
    write_control(1, 0, 1, 0);
    expect_error_code(ERR_NONE, "CLEAR after the refused load");
    start_command("START after the refused load");
    run_fabric(60, 2);
    check_tracking("regport");
  endtask

  // configuration lock

  task automatic expect_control(string what);
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, control.control_value(), {what, ": CONTROL"});
    expect_error_code(control.error, what);
  endtask

  // words offered for many cycles, from words[first] on, of which none may be taken
  task automatic offer_held(ref bit [31:0] words[$], input int first, input int cycles, input string what);
    int taken;
    taken = 0;
    for (int n = 0; n < cycles; n++) begin
      @(negedge cfgclk);
      cfg_valid = 1;
      cfg_data = words[(first + taken) % words.size()];
      @(posedge cfgclk);
      if (cfg_ready !== 1'b0)
        taken++;
    end
    @(negedge cfgclk);
    cfg_valid = 0;
    cfg_data = '0;
    if (taken != 0)
      fail($sformatf("%s: %0d of %0d offered words taken while LOCK is 1", what, taken, cycles));
  endtask

  // the write of LOCK is accepted at the edge that takes words[count - 1], the earlier words one
  // a cycle before it
  task automatic lock_on_word(ref bit [31:0] words[$], input int count, input int held, input string what);
    for (int n = 0; n < count; n++) begin
      @(negedge cfgclk);
      cfg_valid = 1;
      cfg_data = words[n];
      if (n == count - 1) begin
        reg_req = 1;
        reg_we = 1;
        reg_addr = REG_CONTROL;
        reg_wdata = 32'(1 << CONTROL_LOCK) | 32'(run_bit);
      end
      @(posedge cfgclk);
      if (cfg_ready !== 1'b1)
        fail($sformatf("%s: word %0d not taken", what, n));
    end
    @(negedge cfgclk);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: the write of LOCK was not accepted at the edge of word %0d", what, count - 1));
    reg_req = 0;
    cfg_data = words[count];
    offer_held(words, count, held, what);
  endtask

  // a write of LOCK and a stream word, both presented during the reset, meet at its first edge out
  task automatic first_cycle_lock(ref bit [31:0] words[$], input string what);
    @(negedge cfgclk);
    cfgclk_rst_n = 0;
    wait_cfg(2);
    reg_req = 1;
    reg_we = 1;
    reg_addr = REG_CONTROL;
    reg_wdata = 32'(1 << CONTROL_LOCK) | 32'h1;
    cfg_valid = 1;
    cfg_data = words[0];
    wait_cfg(2);
    cfgclk_rst_n = 1;
    @(posedge cfgclk);
    @(posedge cfgclk);
    if (cfg_ready !== 1'b0 || reg_ack !== 1'b0)
      fail($sformatf("%s: cfg_ready %b reg_ack %b in the last cycle of reset", what, cfg_ready, reg_ack));
    @(posedge cfgclk);
    if (cfg_ready !== 1'b1)
      fail($sformatf("%s: H0 not taken at the first edge out of reset", what));
    @(negedge cfgclk);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: the write of LOCK was not accepted at the first edge out of reset", what));
    reg_req = 0;
    cfg_data = words[1];
    run_bit = 1;
    offer_held(words, 1, 30, what);
  endtask

  // a cfgclk reset that ends the lock, with the fabric stopped afterwards
  task automatic unlock_reset(string what);
    int mark;
    mark = open_window();
    allow_stop = 1;
    cfg_reset();
    after_cfg_reset(what);
    require_stopped(mark, what);
    allow_stop = 0;
    fabric_stopped = 1;
  endtask

  task automatic test_lock();
    efpga_config virus;
    efpga_config changed;
    bit [31:0] stream[$];
    longint cycles;
    logic [31:0] data;
    int index;

    control_tracking = 1;
    control.reset();
    control.run = run_bit;
    reg_write(REG_FRAME_INDEX, 0);
    expect_control("lock test start");

    // the power virus in tile 0, so that a changed table frame shows at a fabric output
    virus = new();
    virus.power_virus();
    void'(efpga_bitstream::make_stream(virus, 0, 4 * WORDS, 0, stream));
    load_stream(stream, "lock base", 0, 1, cycles);
    run_fabric(30, 2);

    // ignored during the header, with H0 taken and the rest of the stream held back
    @(negedge cfgclk);
    cfg_valid = 1;
    cfg_data = stream[0];
    @(posedge cfgclk);
    if (cfg_ready !== 1'b1)
      fail("H0 ahead of the write of LOCK not taken");
    h0_edge = cfg_cycle + 1;
    last_word_edge = h0_edge;
    @(negedge cfgclk);
    cfg_valid = 0;
    load_running = 1;
    write_control(1, 0, 0, 0, 1);
    load_running = 0;
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "LOCK written during the header");
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "LOCK ignored during the header");
    stream_start_index = 1;
    load_stream(stream, "load with LOCK in its header", 0, 1, cycles);

    // ignored during a load, alone and with CLEAR and START
    fork
      load_stream(stream, "load with LOCK", 50, 1, cycles);
      begin
        wait_cfg(30);
        load_running = 1;
        write_control(1, 0, 0, 0, 1);
        expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "LOCK written during the load");
        expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "LOCK ignored during a load");
        write_control(1, 0, 1, 1, 1);
        expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "LOCK, CLEAR and START written during the load");
        load_running = 0;
      end
    join
    expect_control("after the load with LOCK");
    run_fabric(30, 2);

    // with ABORT during a load: ABORTED ends the load and LOCK is ignored, so the stream is drained
    void'(open_window());
    allow_stop = 1;
    fork
      send_timed(stream, 40);
      begin
        wait_cfg(60);
        load_running = 1;
        write_control(1, 1, 0, 0, 1);
        load_running = 0;
        draining_expected = 1;
      end
    join
    draining_expected = 0;
    expect_control("LOCK with ABORT during a load");
    expect_reg(REG_STATUS, 32'h0000_0027, 32'h20, "LOCK with ABORT leaves VALID 0 and the fabric stopped");
    require_stopped(epoch, "LOCK with ABORT");
    allow_stop = 0;
    reg_read(REG_LOAD_WORDS, data);
    drain_check(ERR_ABORTED, data, "LOCK with ABORT");
    write_control(1, 0, 1, 0);
    expect_control("CLEAR after LOCK with ABORT");

    // with START and ABORT and no load: START is performed, ABORT ignored, LOCK set
    start_command("LOCK with START and ABORT", 1, 1);
    expect_control("LOCK with START and ABORT");
    offer_held(stream, 0, 150, "running fabric, locked");

    // writes of 0, ABORT, CLEAR, START and the fclk reset leave it set
    write_control(1);
    expect_control("write of LOCK 0");
    reg_write(REG_CONTROL, 32'hFFFF_FFE1);
    expect_control("write of every bit but LOCK and the commands");
    reg_write(REG_CONTROL, 32'hFFFF_FFF1);
    expect_control("write of LOCK again with the unused bits");
    write_control(1, 1, 0, 0);
    expect_control("ABORT while locked");
    write_control(1, 0, 1, 0);
    expect_control("CLEAR while locked");
    start_command("START while locked");
    expect_control("START while locked");
    run_fabric(40, 2);
    fclk_reset_running("fclk reset while locked");
    expect_control("fclk reset while locked");
    offer_held(stream, 0, 30, "after the fclk reset, locked");

    // RUN stops and resumes the locked fabric, and a single-frame write is refused
    pause_fabric("pause while locked");
    fabric_stopped = 1;
    expect_control("pause while locked");
    index = output_table_frame();
    if (index < 0 || index >= 4 * WORDS)
      fail($sformatf("no table frame of tile 0 drives a fabric output (%0d)", index));
    reg_write(REG_FRAME_INDEX, 32'(index));
    expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'(index), "FRAME_INDEX written while locked");
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h22, "paused, locked fabric with no error");
    reg_write(REG_FRAME_DATA, 32'hFFFF_FFFF);
    expect_control("FRAME_DATA while locked");
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h3A, "STATUS after the refused write");
    offer_held(stream, 0, 40, "locked with ERROR set");
    reg_write(REG_FRAME_DATA, 32'h0);
    expect_control("FRAME_DATA while locked with REFUSED");
    write_control(0, 0, 1, 0);
    expect_control("CLEAR while locked and paused");
    resume_fabric("resume while locked");
    fabric_stopped = 0;
    expect_control("resume while locked");
    run_fabric(60, 2);
    check_tracking("refused write while locked");

    // the cfgclk reset clears it: a write just before the lock is performed, the first one
    // that the port can accept after it is refused
    unlock_reset("cfgclk reset clears LOCK");
    reg_write(REG_FRAME_INDEX, 32'(index));
    reg_access(1, REG_FRAME_DATA, 32'h0, data, 1);
    reg_access(1, REG_CONTROL, 32'(1 << CONTROL_LOCK) | 32'h1, data, 1);
    reg_access(1, REG_FRAME_DATA, 32'hFFFF_FFFF, data);
    expect_control("FRAME_DATA two edges after LOCK");
    changed = latest.copy();
    changed.set_frame(index, 32'h0);
    changed.decode();
    use_image(changed);
    write_control(1, 0, 1, 0);
    expect_control("CLEAR after the write behind LOCK");
    start_command("START with the write before LOCK");
    fabric_stopped = 0;
    run_fabric(60, 2);
    check_tracking("single-frame writes around LOCK");

    // set at the edge that takes H0: the header waits, ABORT ends it and the fabric keeps running
    unlock_reset("cfgclk reset before LOCK on H0");
    start_command("START before LOCK on H0");
    fabric_stopped = 0;
    lock_on_word(stream, 1, 120, "LOCK on H0");
    expect_control("LOCK on H0");
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h07, "header waits with the fabric running");
    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h1, "LOCK on H0: words");
    expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'h0, "LOCK on H0: frames");
    load_running = 1;
    write_control(1, 1, 0, 0);
    load_running = 0;
    expect_control("ABORT of the waiting header");
    expect_reg(REG_STATUS, 32'h0000_0007, 32'h6, "ABORT of the header keeps VALID and the fabric");
    reg_write(REG_FRAME_DATA, 32'h0);
    expect_control("FRAME_DATA while locked with ABORTED");
    offer_held(stream, 0, 30, "locked with ABORTED");
    write_control(1, 0, 1, 0);
    expect_control("CLEAR of ABORTED while locked");
    offer_held(stream, 0, 30, "locked after CLEAR");
    run_fabric(40, 2);
    check_tracking("LOCK on H0");

    // H1 taken at the LOCK edge, then the cfgclk reset with H0 offered ends the header with no error
    unlock_reset("cfgclk reset before LOCK on H1");
    start_command("START before LOCK on H1");
    fabric_stopped = 0;
    lock_on_word(stream, 2, 30, "LOCK on H1");
    expect_control("LOCK on H1");
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "header waits after LOCK on H1");
    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h2, "LOCK on H1: words");
    first_cycle_load(virus, "cfgclk reset while locked with words offered", 1);
    expect_control("load after the reset of the lock");
    run_fabric(40, 2);

    // LOCK and H0 at the first edge out of the cfgclk reset
    void'(open_window());
    allow_stop = 1;
    first_cycle_lock(stream, "LOCK at the first edge out of reset");
    require_stopped(epoch, "LOCK at the first edge out of reset");
    allow_stop = 0;
    expect_control("LOCK at the first edge out of reset");
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "header waits after LOCK out of reset");
    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h1, "LOCK out of reset: words");

    // a refused single-frame write ends the waiting header like an ABORT
    load_running = 1;
    reg_write(REG_FRAME_DATA, 32'h0);
    load_running = 0;
    expect_control("FRAME_DATA during the waiting header");
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0, "REFUSED ends the waiting header");
    offer_held(stream, 0, 30, "locked with REFUSED after the header");

    // with CLEAR and START while ERROR is set: the error is cleared, START ignored, LOCK set
    unlock_reset("cfgclk reset after LOCK out of reset");
    single_write(TOTAL_FRAMES, 32'h0);
    expect_control("frame index out of range");
    write_control(1, 0, 1, 1, 1);
    expect_control("LOCK with CLEAR and START while ERROR is set");
    wait_cfg(30);
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h20, "START ignored with CLEAR and LOCK");
    offer_held(stream, 0, 30, "locked after CLEAR with LOCK");
    unlock_reset("cfgclk reset at the end of the lock test");
    control_tracking = 0;
  endtask

  // stream errors, abort and the drain until CLEAR

  // sends words that the loader must drop, then checks that nothing changed
  task automatic drain_check(int code, logic [31:0] words, string what);
    bit [31:0] junk[$];
    efpga_config scratch;
    junk.push_back(SYNC_WORD);
    junk.push_back(efpga_bitstream::header_format(0, 0, 2));
    junk.push_back(32'd2);
    for (int n = 0; n < 8; n++)
      junk.push_back(stream_random.next());
    draining_expected = 1;
    send_timed(junk);
    wait_cfg(4);
    draining_expected = 0;
    expect_error_code(code, {what, ": drained"});
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0, {what, ": no load while draining"});
    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, words, {what, ": dropped words not counted"});
  endtask

  task automatic stream_error(ref bit [31:0] stream[$], input string what, input bit header_only,
                              input int idle_percent = 0);
    efpga_decoder decoder;
    efpga_config next;
    logic [31:0] data;
    longint seen;
    decoder = new();
    decoder.decode(stream);
    if (decoder.error == ERR_NONE)
      fail($sformatf("%s: the model finds no error", what));
    next = latest.copy();
    decoder.apply(next);
    void'(open_window());
    allow_stop = !header_only;
    draining_expected = 0;
    send_timed(stream, idle_percent);
    wait_status(32'h0000_0019, 32'h18, 400, {what, ": error"}, seen);
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'(decoder.error), {what, ": code"});
    if (!header_only) begin
      expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'(decoder.frames_written), {what, ": frames sent"});
      expect_reg(REG_STATUS, 32'h0000_0026, 32'h20, {what, ": VALID 0, fabric stopped"});
      require_stopped(epoch, what);
    end else begin
      expect_reg(REG_STATUS, 32'h0000_0002, 32'h2, {what, ": VALID kept"});
      expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'h0, {what, ": no frame sent"});
    end
    allow_stop = 0;
    latest = next;
    reg_read(REG_LOAD_WORDS, data);
    drain_check(decoder.error, data, what);
    write_control(run_bit, 0, 1, 0);
    expect_error_code(ERR_NONE, {what, ": CLEAR"});
  endtask

  task automatic test_errors();
    efpga_random random;
    efpga_config image;
    efpga_config other;
    efpga_bitstream coder;
    bit [31:0] stream[$];
    bit [31:0] good[$];
    longint cycles;
    logic [31:0] data;
    int at;
    int k;
    random = new(seed + 41);

    image = new();
    image.randomize_fabric(random);
    load_image(image, 0, 4 * WORDS, 0, "error base", 0, cycles);
    run_fabric(40, 2);

    // header errors keep the running fabric
    stream = '{32'hE1F0_A5C2, efpga_bitstream::header_format(0, 0, 1), 32'd1, 32'h1};
    stream_error(stream, "bad sync", 1);
    run_fabric(20, 2);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(3, 0, 1), 32'd1, 32'h1};
    stream_error(stream, "bad format", 1);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, TOTAL_FRAMES - 2, 3), 32'd3, 32'h1, 32'h2, 32'h3};
    stream_error(stream, "bad range", 1);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 0), 32'd1, 32'h1};
    stream_error(stream, "zero count", 1);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, 0, 4), 32'd5, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5};
    stream_error(stream, "raw length", 1);
    run_fabric(20, 2);
    check_tracking("header errors");

    // a coded stream corrupted in mid-load: a prefix of two ones
    other = new();
    other.randomize_fabric(random);
    coder = efpga_bitstream::make_stream(other, 0, 4 * WORDS, 1, stream);
    k = coder.codewords / 2;
    at = coder.codeword_bit[k];
    for (int b = 0; b < 3; b++)
      stream[3 + (at + b) / 32][31 - (at + b) % 32] = (b < 2);
    stream_error(stream, "bad prefix", 0, 20);
    start_command("START after bad prefix");
    run_fabric(100, 2);
    check_tracking("bad prefix");

    // a correct load right after CLEAR
    image = new();
    image.randomize_fabric(random);
    load_image(image, 0, 2 * WORDS, 1, "load after CLEAR", 0, cycles);
    run_fabric(40, 2);

    // fifteen ones
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 100, 8), 32'd2, 32'h091A_2B3C, 32'h78FF_FE00};
    stream_error(stream, "fifteen ones", 0);
    start_command("START after fifteen ones");
    run_fabric(40, 2);

    // overrun: literals 0x2AAAAAAA and 0x55555555, then a run of two words into a count of three
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 300, 3), 32'd3, 32'h1555_5555,
               32'h1555_5555, 32'h7E40_0000};
    stream_error(stream, "overrun", 0);
    start_command("START after overrun");
    run_fabric(40, 2);

    // short: the payload ends before the last frame
    coder = efpga_bitstream::make_stream(image, 200, 60, 1, stream);
    stream[2] = 32'(coder.payload.size() / 2);
    while (stream.size() > 3 + coder.payload.size() / 2)
      void'(stream.pop_back());
    stream_error(stream, "short", 0);
    start_command("START after short");
    run_fabric(40, 2);
    check_tracking("codeword errors");

    // abort in mid-load
    other = new();
    other.randomize_fabric(random);
    void'(efpga_bitstream::make_stream(other, 0, 4 * WORDS, 0, stream));
    void'(open_window());
    allow_stop = 1;
    fork
      send_timed(stream, 40);
      begin
        wait_cfg(80);
        write_control(1, 1, 0, 0);
        draining_expected = 1;
      end
    join
    draining_expected = 0;
    expect_error_code(ERR_ABORTED, "abort");
    expect_reg(REG_STATUS, 32'h0000_0027, 32'h20, "abort leaves VALID 0 and the fabric stopped");
    reg_read(REG_LOAD_FRAMES, data);
    if (data == 0 || data >= 4 * WORDS)
      fail($sformatf("aborted load sent %0d frames", data));
    require_stopped(epoch, "abort");
    allow_stop = 0;
    image = latest.copy();
    for (int f = 0; f < data; f++)
      image.set_frame(f, other.frame[f]);
    image.decode();
    latest = image;
    reg_read(REG_LOAD_WORDS, data);
    drain_check(ERR_ABORTED, data, "abort");

    // CLEAR and START while draining: START is ignored
    write_control(1, 0, 0, 1);
    expect_reg(REG_STATUS, 32'h0000_001E, 32'h18, "START ignored while ERROR is set");
    write_control(1, 0, 1, 1);
    expect_error_code(ERR_NONE, "CLEAR with START");
    expect_reg(REG_STATUS, 32'h0000_0002, 32'h0, "START ignored with CLEAR");
    start_command("START after abort");
    run_fabric(100, 2);
    check_tracking("abort");

    // CLEAR and START during a load are ignored
    void'(efpga_bitstream::make_stream(image, 0, 60, 0, good));
    fork
      load_stream(good, "load with CLEAR and START", 50, 0, cycles);
      begin
        wait_cfg(40);
        write_control(1, 0, 1, 1);
      end
    join
    run_fabric(60, 2);
    check_tracking("commands during a load");
    halt_sweep();
  endtask

  // ABORT and refused single-frame writes against codeword decisions

  // a coded stream into the first words of the last site: literals, then three ones and a 0, a
  // run of two words with one frame left, or padding in which the payload ends inside a literal
  function automatic void halt_stream(int kind, int literals, ref bit [31:0] stream[$]);
    efpga_bitstream coder;
    coder = new();
    for (int i = 0; i < literals; i++)
      coder.put_bits(64'(32'h9E37_79B9 ^ 32'(i * 32'h0101_0101)), 33);
    case (kind)
      0: coder.put_bits(64'b1110, 4);
      1: coder.put_bits(64'b1111_1000, 8);
      default: ;
    endcase
    coder.flush();
    stream.delete();
    stream.push_back(SYNC_WORD);
    stream.push_back(efpga_bitstream::header_format(1, TOTAL_FRAMES - WORDS, literals + 1));
    stream.push_back(32'(coder.payload.size()));
    foreach (coder.payload[i])
      stream.push_back(coder.payload[i]);
  endfunction

  // The stream is offered one word a cycle, so that H0 is taken at edge 0, and ABORT or a
  // FRAME_DATA write is accepted at edge `at`. Gives ERROR and LOAD_FRAMES, then clears the error.
  task automatic halt_load(ref bit [31:0] stream[$], input bit abort, input int at, input string what,
                           output logic [31:0] code, output logic [31:0] frames);
    int index;
    index = 0;
    for (int n = 0; index < stream.size() || n <= at + 1; n++) begin
      @(negedge cfgclk);
      if (n == at + 1) begin
        if (reg_ack !== 1'b1)
          fail($sformatf("%s: not accepted at its edge", what));
        reg_req = 0;
      end
      cfg_valid = index < stream.size();
      cfg_data = cfg_valid ? stream[index] : '0;
      if (n == at) begin
        reg_req = 1;
        reg_we = 1;
        reg_addr = abort ? REG_CONTROL : REG_FRAME_DATA;
        reg_wdata = abort ? (32'(1 << CONTROL_ABORT) | 32'(run_bit)) : 32'hFFFF_FFFF;
      end
      @(posedge cfgclk);
      if (cfg_valid && cfg_ready === 1'b1)
        index++;
      else if (cfg_valid && index == 0)
        fail($sformatf("%s: H0 not taken at once", what));
    end
    @(negedge cfgclk);
    cfg_valid = 0;
    cfg_data = '0;
    reg_access(0, REG_ERROR, 0, code, 1);
    reg_access(0, REG_LOAD_FRAMES, 0, frames);
    write_control(0, 0, 1, 0);
  endtask

  // A codeword error is decided no earlier than the edge that sends the last literal's frame, and
  // a halt at that edge keeps the frame back. The sweep runs from the first payload word to two
  // edges past the decision, and every outcome is held to the model and to its neighbours.
  task automatic halt_sweep();
    efpga_decoder decoder;
    bit [31:0] stream[$];
    logic [31:0] code;
    logic [31:0] frames;
    int literals[3] = '{4, 3, 2};
    string kinds[3] = '{"bad prefix", "overrun", "short payload"};
    string what;
    int halt_code;
    int previous;
    int most;
    int late;

    pause_fabric("halt sweep");
    reg_write(REG_FRAME_INDEX, 32'(TOTAL_FRAMES - WORDS));
    most = 0;
    for (int kind = 0; kind < 3; kind++) begin
      halt_stream(kind, literals[kind], stream);
      decoder = new();
      decoder.decode(stream);
      if (decoder.error != ERR_BAD_PREFIX + kind || decoder.frames_written != literals[kind])
        fail($sformatf("%s: the model gives error %0d after %0d frames", kinds[kind], decoder.error,
                       decoder.frames_written));
      for (int abort = 1; abort >= 0; abort--) begin
        halt_code = abort ? ERR_ABORTED : ERR_REFUSED;
        previous = 0;
        late = 0;
        for (int at = 3; late < 2; at++) begin
          what = $sformatf("%s behind %0d literals, %s at edge %0d after H0", kinds[kind], literals[kind],
                           abort ? "ABORT" : "refused FRAME_DATA write", at);
          halt_load(stream, abort, at, what, code, frames);
          if (!decoder.halt_allows(halt_code, code, frames))
            fail($sformatf("%s: ERROR %0d with LOAD_FRAMES %0d, the model allows %0d with at most %0d frames or %0d with %0d",
                           what, code, frames, halt_code, decoder.frames_written, decoder.error,
                           decoder.frames_written));
          if (frames < previous || frames > previous + 1)
            fail($sformatf("%s: LOAD_FRAMES %0d after %0d one edge earlier", what, frames, previous));
          if (code == decoder.error)
            late++;
          else if (late > 0)
            fail($sformatf("%s: the halt wins after the stream's error has ended the load", what));
          else if (at == 3 && code != halt_code)
            fail($sformatf("%s: the sweep starts after the decision", what));
          previous = frames;
          if (frames > most)
            most = frames;
          if (at > 40) begin
            fail($sformatf("%s: the stream's error never wins", what));
            break;
          end
        end
      end
    end

    // every stream writes the same words, so the longest prefix stays
    halt_stream(0, literals[0], stream);
    decoder = new();
    decoder.decode(stream);
    for (int f = 0; f < most; f++)
      latest.set_frame(TOTAL_FRAMES - WORDS + f, decoder.frame_data[f]);
    latest.decode();
    expect_error_code(ERR_NONE, "after the halt sweep");
    run_bit = 1;
    start_command("START after the halt sweep");
    run_fabric(40, 2);
    check_tracking("halt sweep");
  endtask

  // resets

  task automatic both_resets(int cfg_cycles = 4, int fclk_cycles = 4);
    fork
      cfg_reset(cfg_cycles);
      fclk_reset(fclk_cycles);
    join
  endtask

  // after a cfgclk reset the port shows its reset values and the fabric is stopped
  task automatic after_cfg_reset(string what);
    longint seen;
    wait_cfg(4);
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, {what, ": CONTROL"});
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ": ERROR"});
    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h0, {what, ": LOAD_WORDS"});
    expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'h0, {what, ": LOAD_FRAMES"});
    expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'h0, {what, ": FRAME_INDEX"});
    wait_status(32'h0000_003F, 32'h20, 100, {what, ": stopped"}, seen);
    run_bit = 1;
  endtask

  // a register read presented during the reset is accepted at the first edge out of it
  task automatic first_cycle_read(string what);
    @(negedge cfgclk);
    cfgclk_rst_n = 0;
    wait_cfg(2);
    reg_req = 1;
    reg_we = 0;
    reg_addr = REG_ID;
    wait_cfg(2);
    cfgclk_rst_n = 1;
    // edge B is the first sampling the port high, B+2 the first out of reset
    repeat (3)
      @(posedge cfgclk);
    @(posedge cfgclk);
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
      fail($sformatf("%s: read in the first cycle after reset gives ack %b data %h", what, reg_ack, reg_rdata));
    @(negedge cfgclk);
    reg_req = 0;
  endtask

  // a stream word presented during the reset, or already before it, is taken as H0 at the first
  // edge out of it
  task automatic first_cycle_load(efpga_config image, string what, bit offered_before = 0);
    bit [31:0] stream[$];
    longint cycles;
    int mark;
    void'(efpga_bitstream::make_stream(image, 0, 4 * WORDS, 0, stream));
    @(negedge cfgclk);
    if (offered_before) begin
      cfg_valid = 1;
      cfg_data = stream[0];
    end
    cfgclk_rst_n = 0;
    void'(open_window());
    allow_stop = 1;
    wait_cfg(2);
    cfg_valid = 1;
    cfg_data = stream[0];
    wait_cfg(2);
    cfgclk_rst_n = 1;
    // sampled at edges B+1 and B+2, so the values of cycles B and B+1
    @(posedge cfgclk);
    @(posedge cfgclk);
    if (cfg_ready !== 1'b0)
      fail($sformatf("%s: cfg_ready high in the last cycle of reset", what));
    @(posedge cfgclk);
    if (cfg_ready !== 1'b1)
      fail($sformatf("%s: cfg_ready low in the first cycle after reset", what));
    h0_edge = cfg_cycle + 1;
    last_word_edge = h0_edge;
    stream_start_index = 1;
    run_bit = 1;
    load_stream(stream, what, 0, 1, cycles);
  endtask

  task automatic reset_base(efpga_random random);
    efpga_config image;
    longint cycles;
    image = new();
    if (seed == 1)
      image.power_virus();
    else
      image.randomize_fabric(random, 0);
    input_mode = 2;
    load_image(image, 0, 4 * WORDS, 0, "reset base", 0, cycles);
    run_fabric(30, 2);
  endtask

  task automatic fclk_reset_running(string what);
    longint seen;
    int mark;
    fclk_reset();
    mark = open_window();
    allow_start = 1;
    wait_fclk(3);
    if (fio_out !== '0)
      fail({what, ": fabric outputs not 0 after the fclk reset"});
    wait_cfg(25);
    wait_status(32'h0000_0024, 32'h4, 200, {what, ": restart"}, seen);
    require_started(mark, what);
    allow_start = 0;
  endtask

  task automatic test_resets();
    efpga_random random;
    efpga_config image;
    efpga_config other;
    bit [31:0] stream[$];
    longint cycles;
    int mark;
    random = new(seed + 53);
    reset_base(random);
    image = latest;

    // fclk reset alone while running: outputs 0, restart with a fabric reset
    fclk_reset_running("fclk reset while running");
    run_fabric(40, 2);

    // cfgclk reset alone while running: the fabric stops and stays stopped
    mark = open_window();
    allow_stop = 1;
    cfg_reset();
    after_cfg_reset("cfgclk reset while running");
    require_stopped(mark, "cfgclk reset while running");
    allow_stop = 0;
    run_fabric(40, 2);
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h20, "stays stopped");
    start_command("START after the cfgclk reset");
    run_fabric(40, 2);

    // cfgclk reset in mid-load: the half-written fabric never runs
    other = new();
    other.randomize_fabric(random);
    void'(efpga_bitstream::make_stream(other, 0, 4 * WORDS, 0, stream));
    mark = open_window();
    allow_stop = 1;
    fork
      send_timed(stream, 30);
      begin
        wait_cfg(40 + random.below(60));
        cfg_reset();
      end
    join
    require_stopped(mark, "cfgclk reset during a load");
    allow_stop = 0;
    after_cfg_reset("cfgclk reset during a load");
    run_fabric(60, 2);
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h20, "half-written fabric stays stopped");

    // a load presented in the first cycle after the cfgclk reset rewrites every frame
    first_cycle_load(image, "load in the first cycle after the cfgclk reset");
    run_fabric(40, 2);
    mark = open_window();
    allow_stop = 1;
    first_cycle_read("register read after the cfgclk reset");
    after_cfg_reset("after the read");
    require_stopped(mark, "cfgclk reset with a read");
    allow_stop = 0;
    start_command("START after the read");

    // fclk reset alone during a load: the load completes and restarts the fabric
    void'(efpga_bitstream::make_stream(other, 0, 4 * WORDS, 0, stream));
    fork
      load_stream(stream, "load across an fclk reset", 30, 1, cycles);
      begin
        wait_cfg(60);
        fclk_reset();
        wait_cfg(20);
        expect_reg(REG_STATUS, 32'h0000_0005, 32'h1, "fabric stays stopped after the fclk reset in a load");
      end
    join
    run_fabric(60, 2);
    check_tracking("fclk reset during a load");

    // RUN cleared and set keeps user state and phase
    pause_fabric("reset test pause");
    run_fabric(37, 2);
    resume_fabric("reset test resume");
    run_fabric(40, 2);

    // both resets together at the minimum length
    both_resets();
    after_cfg_reset("both resets");
    run_fabric(30, 2);
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h20, "stopped after both resets");
    start_command("START after both resets");
    run_fabric(40, 2);
    check_tracking("resets");
  endtask

  // resets from a random start state and in each cycle of the run handshake
  task automatic test_handshake();
    efpga_random random;
    longint seen;
    int mark;
    random = new(seed + 71);
    reset_base(random);

    // random start state
    mark = open_window();
    allow_stop = 1;
    allow_resume = 1;
    repeat (1 + random.below(3)) begin
      write_control(random.below(2) != 0);
      wait_cfg(random.below(12));
    end
    write_control(1);
    wait_cfg(30);
    wait_status(32'h0000_0024, 32'h4, 200, "random start", seen);
    require_started(0, "random start");
    allow_stop = 0;
    allow_resume = 0;
    wait_fclk(random.below(20));

    // staggered resets of random length
    fork
      cfg_reset(4 + random.below(4));
      begin
        wait_fclk(random.below(8));
        fclk_reset(4 + random.below(4));
      end
    join
    after_cfg_reset("staggered resets");
    start_command("START after staggered resets");
    run_fabric(30, 2);

    // a reset in each cycle of a START on a running fabric
    for (int offset = 0; offset < 8; offset++) begin
      mark = open_window();
      allow_stop = 1;
      allow_start = 1;
      write_control(1, 0, 0, 1);
      wait_cfg(offset);
      if (offset % 2 == 0) begin
        cfg_reset();
        after_cfg_reset($sformatf("cfgclk reset %0d cycles into a START", offset));
        require_stopped(0, "cfgclk reset into a START");
        allow_stop = 0;
        allow_start = 0;
        start_command("START after the handshake reset");
      end else begin
        fclk_reset();
        mark = open_window();
        allow_start = 1;
        wait_cfg(25);
        wait_status(32'h0000_0024, 32'h4, 200, $sformatf("fclk reset %0d cycles into a START", offset), seen);
        require_started(mark, "fclk reset into a START");
        allow_stop = 0;
        allow_start = 0;
      end
      run_fabric(20, 2);
      check_tracking($sformatf("reset in handshake cycle %0d", offset));
    end

    // a stop interrupted by each reset
    for (int offset = 0; offset < 4; offset++) begin
      mark = open_window();
      allow_stop = 1;
      write_control(0);
      wait_cfg(offset);
      if (offset % 2 == 0) begin
        fclk_reset();
        wait_status(32'h0000_0024, 32'h20, 200, "stop across an fclk reset", seen);
        require_stopped(0, "stop across an fclk reset");
        allow_stop = 0;
        resume_fabric("resume after the fclk reset", 1);
      end else begin
        cfg_reset();
        after_cfg_reset("cfgclk reset during a stop");
        require_stopped(0, "cfgclk reset during a stop");
        allow_stop = 0;
        start_command("START after the stop");
      end
      run_fabric(20, 2);
    end
    check_tracking("handshake");
    restart_sweep(random);
  endtask

  // restarts against the cfgclk reset

  // q0 of (0,0) toggles at every fabric edge (table 0x5555 on a = q0, init 0, ES 0) and q1 loads
  // q0, so q0 = q1 after a fabric reset and never after a running edge. They drive fio_out[0] and
  // fio_out[4], where any edge without frst after a stop shows.
  function automatic efpga_config toggle_design();
    efpga_config c;
    c = new();
    c.enable_cluster(0, 0);
    c.set_pair(0, 0, 0, 16'h5555, 16'hAAAA, 0, 0);
    c.set_input(0, 0, 0, 0, 20);
    void'(c.drive_register(0, 0, 0, SOUTH, 0));
    void'(c.drive_register(0, 0, 1, SOUTH, 1));
    c.encode();
    return c;
  endfunction

  bit watch_reset = 0;
  bit reset_ran = 0;

  always @(negedge fclk)
    if (watch_reset && fio_out[0] === 1'b0 && fio_out[4] === 1'b0)
      reset_ran = 1;

  // The cfgclk reset at the minimum length, first sampled `offset` edges after the edge that takes
  // the last word of the stream, or after the edge that accepts START when the stream is empty. A
  // start is allowed until the fclk side has had time to take a run request from before edge A+2,
  // at which the reset clears it.
  task automatic reset_after(ref bit [31:0] stream[$], input int offset, input string what);
    int index;
    int after;
    int low;
    bit trigger;
    longint close_at;
    index = 0;
    after = -1;
    low = 0;
    close_at = 0;
    for (int n = 0; low < 5; n++) begin
      @(negedge cfgclk);
      if (stream.size() == 0 && n == 1) begin
        if (reg_ack !== 1'b1)
          fail($sformatf("%s: START not accepted", what));
        reg_req = 0;
      end
      trigger = (stream.size() == 0) ? n == 0 : index == stream.size() - 1;
      if (low > 0)
        low++;
      else if ((offset == 0 && trigger) || (offset > 0 && after == offset - 1))
        low = 1;
      cfgclk_rst_n = low == 0 || low == 5;
      cfg_valid = index < stream.size() && low <= 1;
      cfg_data = cfg_valid ? stream[index] : '0;
      if (stream.size() == 0 && n == 0) begin
        reg_req = 1;
        reg_we = 1;
        reg_addr = REG_CONTROL;
        reg_wdata = 32'(1 << CONTROL_START) | 32'(1 << CONTROL_RUN);
      end
      if (n > 200) begin
        fail($sformatf("%s: the reset was never asserted", what));
        break;
      end
      @(posedge cfgclk);
      if (low == 3)
        close_at = fclk_cycle + 5;
      if (after >= 0)
        after++;
      else if ((stream.size() == 0) ? n == 0 : (cfg_valid && cfg_ready === 1'b1 && index == stream.size() - 1))
        after = 0;
      if (cfg_valid && cfg_ready === 1'b1)
        index++;
    end
    cfg_valid = 0;
    cfg_data = '0;
    run_bit = 1;
    while (fclk_cycle < close_at)
      @(posedge fclk);
    allow_start = 0;
  endtask

  // Loads of one frame that complete while the fabric runs, and STARTs on the running fabric, each
  // met by the cfgclk reset at one edge from the last payload word or the START to past the fclk
  // side's acknowledgement. The fabric must then stay stopped, or run its whole fabric reset where
  // the fclk side took the request first, and never run an edge without frst.
  task automatic restart_sweep(efpga_random random);
    bit [31:0] stream[$];
    bit [31:0] none[$];
    longint cycles;
    longint seen;
    longint start_edge;
    string what;
    int acknowledged[2];
    int last;
    int mark;
    load_image(toggle_design(), 0, POSITIONS * WORDS, 0, "toggle design", 0, cycles);
    input_mode = 0;
    run_fabric(10, 0);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, TOTAL_FRAMES - 1, 1), 32'd1,
               latest.frame[TOTAL_FRAMES - 1]};

    // edges from the last payload word, and from START, to the restart's acknowledgement in STATUS
    mark = open_window();
    allow_stop = 1;
    allow_start = 1;
    send_timed(stream);
    wait_status(32'h0000_0007, 32'h6, 200, "one-frame load", seen);
    acknowledged[0] = int'(seen - last_word_edge);
    require_started(mark, "one-frame load");
    mark = open_window();
    start_edge = cfg_cycle;
    write_control(1, 0, 0, 1);
    wait_status(32'h0000_0024, 32'h0, 200, "START on the running fabric: stop", seen);
    wait_status(32'h0000_0024, 32'h4, 200, "START on the running fabric: restart", seen);
    acknowledged[1] = int'(seen - start_edge);
    require_started(mark, "START on the running fabric");
    allow_stop = 0;
    allow_start = 0;
    wait_fclk(6);

    for (int trigger = 0; trigger < 2 && tracking; trigger++) begin
      last = acknowledged[trigger] + 2;
      for (int offset = 0; offset <= last && tracking; offset++) begin
        what = $sformatf("cfgclk reset %0d edges after %s", offset,
                         (trigger == 0) ? "the last payload word" : "START");
        fclk_stretch = fclk_period * real'(random.below(1000)) / 1000.0;
        wait_fclk(2);
        mark = open_window();
        allow_stop = 1;
        allow_start = 1;
        reset_ran = 0;
        watch_reset = 1;
        if (trigger == 0)
          reset_after(stream, offset, what);
        else
          reset_after(none, offset, what);
        wait_cfg(4);
        wait_status(32'h0000_003F, 32'h20, 100, {what, ": stopped"}, seen);
        require_stopped(mark, what);
        allow_stop = 0;
        watch_reset = 0;
        if (offset == 0 && reset_ran)
          fail($sformatf("%s: a fabric reset ran, so the sweep starts late", what));
        if (offset == last && !reset_ran)
          fail($sformatf("%s: no fabric reset ran, although the restart was acknowledged before", what));

        mark = open_window();
        allow_start = 1;
        write_control(1, 0, 0, 1);
        wait_status(32'h0000_0024, 32'h4, 200, {what, ": START"}, seen);
        require_started(mark, what);
        allow_start = 0;
        wait_fclk(6);
      end
    end
    check_tracking("restarts against the cfgclk reset");
  endtask

  // stops begun by the cfgclk side, met by the fclk reset

  // q0 of (0,0) toggles at every running edge and takes 1 at each fabric reset edge, and q1 loads q0
  // with init 0. They drive fio_out[0] and fio_out[4], so once the fclk reset has cleared the outputs,
  // every fabric edge raises one of the two.
  function automatic efpga_config edge_design();
    efpga_config c;
    c = new();
    c.enable_cluster(0, 0);
    c.set_pair(0, 0, 0, 16'h5555, 16'hAAAA, 0, 0);
    c.set_input(0, 0, 0, 0, 20);
    c.set_init(0, 0, 0, 1);
    void'(c.drive_register(0, 0, 0, SOUTH, 0));
    void'(c.drive_register(0, 0, 1, SOUTH, 1));
    c.encode();
    return c;
  endfunction

  bit watch_edges = 0;
  real rises[$];
  real accept_time = 0.0;

  always @(posedge fio_out[0] or posedge fio_out[4])
    if (watch_edges)
      rises.push_back($realtime);

  always @(posedge cfgclk)
    if (reg_req && reg_ack !== 1'b1)
      accept_time = $realtime;

  // no fabric edge from first to last, both inclusive
  function automatic void no_edge_between(real first, real last, string what);
    foreach (rises[i])
      if (rises[i] >= first - 0.001 && rises[i] <= last + 0.001)
        fail($sformatf("%s: a fabric edge at %0.3f ns, between %0.3f and %0.3f ns", what, rises[i], first, last));
  endfunction

  // the fclk reset at the minimum length, asserted at a given time
  task automatic fclk_reset_at(real at);
    if (at > $realtime)
      #(at - $realtime);
    fclk_rst_n = 0;
    #(4.0 * fclk_period);
    fclk_rst_n = 1;
  endtask

  // running, with one fclk low phase stretched at random to move fclk against cfgclk
  efpga_random phase_random = new(89);

  task automatic wait_running(string what);
    longint seen;
    wait_status(32'h0000_0024, 32'h4, 200, what, seen);
    fclk_stretch = fclk_period * real'(phase_random.below(1000)) / 1000.0;
    wait_fclk(2);
  endtask

  // A one-frame load of the running fabric, with the fclk reset asserted `offset` ns after the edge
  // that takes H0. The frame is sent at the edge that sets VALID, so it is written from at most two
  // edges before the first read of VALID = 1 to half a period after that read.
  task automatic load_stop_point(ref bit [31:0] stream[$], input real offset, input string what);
    logic [31:0] status;
    real h0_time;
    real valid_time;
    real stopped_reads[$];
    int polls;
    wait_running({what, ": running before the load"});
    rises.delete();
    watch_edges = 1;
    h0_time = -1.0;
    fork
      begin
        for (int index = 0; index < stream.size(); ) begin
          @(negedge cfgclk);
          cfg_valid = 1;
          cfg_data = stream[index];
          @(posedge cfgclk);
          if (cfg_ready === 1'b1) begin
            if (index == 0)
              h0_time = $realtime;
            index++;
          end
        end
        @(negedge cfgclk);
        cfg_valid = 0;
        cfg_data = '0;
      end
      begin
        wait (h0_time >= 0.0);
        fclk_reset_at(h0_time + offset);
      end
      begin
        polls = 0;
        do begin
          reg_access(0, REG_STATUS, 0, status, 1);
          polls++;
        end while (status[1] && polls < 40);
        while (!status[1] && polls < 200) begin
          polls++;
          if (status[5])
            stopped_reads.push_back(accept_time);
          if (status[3])
            fail($sformatf("%s: STATUS %h shows an error", what, status));
          reg_access(0, REG_STATUS, 0, status, 1);
        end
        valid_time = accept_time;
        reg_release();
        if (!status[1])
          fail($sformatf("%s: the load did not complete", what));
      end
    join
    watch_edges = 0;
    foreach (stopped_reads[i])
      no_edge_between(stopped_reads[i] - cfg_period, stopped_reads[i], {what, ": STOPPED read"});
    no_edge_between(valid_time - 2.0 * cfg_period, valid_time + 0.5 * cfg_period, {what, ": frame written"});
  endtask

  // RUN cleared at edge S, the fclk reset asserted `offset` ns from S, then a single-frame write as
  // soon as STATUS reads STOPPED. The fabric must stay stopped until RUN is set again.
  task automatic run_stop_point(logic [31:0] data, real offset, string what);
    logic [31:0] status;
    logic [31:0] ignored;
    real stop_edge;
    real stopped_time;
    real end_time;
    int polls;
    wait_running({what, ": running before the stop"});
    rises.delete();
    watch_edges = 1;
    @(negedge cfgclk);
    stop_edge = $realtime + 4.5 * cfg_period;
    fork
      begin
        wait_cfg(3);
        write_control(0);
        if (accept_time < stop_edge - 0.001 || accept_time > stop_edge + 0.001)
          fail($sformatf("%s: RUN cleared at %0.3f ns, not at %0.3f ns", what, accept_time, stop_edge));
        polls = 0;
        do begin
          reg_access(0, REG_STATUS, 0, status, 1);
          polls++;
        end while (!status[5] && polls < 60);
        stopped_time = accept_time;
        if (!status[5])
          fail($sformatf("%s: STATUS %h, the stop was not acknowledged", what, status));
        reg_access(1, REG_FRAME_DATA, data, ignored);
        wait_cfg(3);
        end_time = $realtime;
      end
      fclk_reset_at(stop_edge + offset);
    join
    watch_edges = 0;
    no_edge_between(stopped_time - cfg_period, end_time, {what, ": STOPPED read, frame written"});
    write_control(1);
  endtask

  // The fclk reset at the minimum length, asserted every 50 ps across two cfgclk periods about the
  // edges at which a stop is begun, with cfgclk at 2.3 ns and 2.6 ns against fclk at its own period.
  task automatic test_stop_resets();
    bit [31:0] stream[$];
    efpga_config image;
    longint cycles;
    real periods[2] = '{2.3, 2.6};
    real step = 0.05;
    int points;
    phase_random = new(seed + 89);
    image = edge_design();
    input_mode = 0;
    load_image(image, 0, TOTAL_FRAMES, 0, "edge design", 0, cycles);
    tracking = 0;
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, TOTAL_FRAMES - 1, 1), 32'd1,
               latest.frame[TOTAL_FRAMES - 1]};
    reg_write(REG_FRAME_INDEX, 32'(TOTAL_FRAMES - 1));
    foreach (periods[p]) begin
      @(negedge cfgclk);
      cfg_period = periods[p];
      wait_cfg(2);

      // a load on the running fabric: VALID falls at edge P+3 and run_req at P+4 (P takes H0), so
      // the fclk reset of four fclk cycles meets the stop from up to P+2 to P+4
      points = int'(2.0 * cfg_period / step);
      for (int k = 0; k <= points; k++)
        load_stop_point(stream, k * step, $sformatf("cfgclk %0.1f ns, load, fclk reset %0.2f ns after H0",
                                                    cfg_period, k * step));

      // RUN cleared at edge S: run_req falls at S+1, and the fclk reset of four fclk cycles meets
      // the stop from up to S-2 to S
      for (int k = 0; k <= points; k++)
        run_stop_point(latest.frame[TOTAL_FRAMES - 1], k * step - 3.0 * cfg_period,
                       $sformatf("cfgclk %0.1f ns, RUN cleared, fclk reset %0.2f ns from the write",
                                 cfg_period, k * step - 3.0 * cfg_period));

      // a write refused by a STOPPED that did not hold leaves ERROR set
      expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, $sformatf("cfgclk %0.1f ns, single-frame writes", cfg_period));
    end
    @(negedge cfgclk);
    cfg_period = 2.0;
    wait_cfg(2);
  endtask

  // both resets at power-up, and the cfgclk reset against a restart

  // A one-frame raw load sent during a reset or after one, with the fabric's own data in the frame,
  // waited for until LOADING is 0. It must complete with VALID = 1, ERROR = 0 and LOAD_FRAMES = 1.
  task automatic one_frame_load(string what);
    bit [31:0] stream[$];
    logic [31:0] status;
    int polls;
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, TOTAL_FRAMES - 1, 1), 32'd1,
               latest.frame[TOTAL_FRAMES - 1]};
    for (int index = 0; index < stream.size(); ) begin
      @(negedge cfgclk);
      cfg_valid = 1;
      cfg_data = stream[index];
      @(posedge cfgclk);
      if (cfg_ready === 1'b1)
        index++;
    end
    @(negedge cfgclk);
    cfg_valid = 0;
    cfg_data = '0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0] || !status[1] || status[3])
      fail($sformatf("%s: the one-frame load ends with STATUS %h", what, status));
    expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ": ERROR after the one-frame load"});
    expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'h1, {what, ": LOAD_FRAMES after the one-frame load"});
  endtask

  // Both resets held together for the power-up length from the state that the fabric is in,
  // cfgclk_rst_n released first and fclk_rst_n `delay` cfgclk cycles later. From the first cycle out
  // of the cfgclk reset, every STATUS read gives STOPPED alone, up to 16 cycles after the fclk reset.
  // With `load` set, CONTROL = 0 and a one-frame raw load follow while the fclk reset is still held.
  task automatic staggered_resets(int delay, bit load, string what);
    logic [31:0] status;
    int reads;
    int cycles;
    @(negedge cfgclk);
    cfgclk_rst_n = 0;
    fclk_rst_n = 0;
    tracker_reset(6);
    wait_cfg(POWER_UP_CYCLES);
    cfgclk_rst_n = 1;
    if (!load)
      fork
        begin
          wait_cfg(delay);
          fclk_rst_n = 1;
        end
      join_none
    reg_req = 1;
    reg_we = 0;
    reg_addr = REG_STATUS;
    reads = 0;
    cycles = 0;
    // edge B samples the port high and B+2 is the first out of reset, so the read presented now is
    // accepted at B+2
    repeat (2)
      @(posedge cfgclk);
    while (cycles < delay + 16) begin
      @(posedge cfgclk);
      cycles++;
      if (reg_ack === 1'b1) begin
        reads++;
        if (reg_rdata !== 32'h20)
          fail($sformatf("%s: STATUS reads %h in cycle %0d after the cfgclk reset", what, reg_rdata, cycles - 1));
      end else if (cycles == 2) begin
        fail($sformatf("%s: no read accepted at the first edge after the cfgclk reset", what));
      end
      if (load && cycles == 6)
        break;
    end
    @(negedge cfgclk);
    reg_req = 0;
    if (reads < (load ? 2 : (delay + 14) / 2))
      fail($sformatf("%s: %0d STATUS reads", what, reads));
    if (load) begin
      write_control(0);
      one_frame_load({what, ", fclk reset held"});
      fclk_rst_n = 1;
      wait_cfg(8);
      expect_reg(REG_STATUS, 32'h0000_003F, 32'h22, {what, ": stopped and valid after the fclk reset"});
      write_control(1);
    end
  endtask

  // STATUS after both resets, from a running fabric (the echo at 1) and from a stopped one (the echo
  // at 0), with the fclk reset released 0 to 10, 13, 16, 20, 25, 30, 35 and 40 cfgclk cycles after
  // the cfgclk reset, and then held through a one-frame load.
  task automatic test_power_resets();
    longint seen;
    int delays[19] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 13, 16, 20, 25, 30, 35, 40, 41};
    tracking = 0;
    for (int running = 0; running < 2; running++) begin
      foreach (delays[d]) begin
        string what;
        int delay;
        delay = delays[d];
        what = $sformatf("both resets from a %s fabric, fclk reset released %0d cycles later",
                         running ? "running" : "stopped", delay);
        if (running) begin
          one_frame_load({what, ": start"});
          wait_status(32'h0000_0024, 32'h4, 200, {what, ": running"}, seen);
        end
        fclk_stretch = fclk_period * real'(phase_random.below(1000)) / 1000.0;
        wait_cfg(2);
        staggered_resets((delay == 41) ? 0 : delay, delay == 41, what);
      end
    end
  endtask

  // q0 and q1 as in edge_design, and q2 of (0,0) with a table of 0 and init 1 on fio_out[8]: after
  // running edges q2 is 0, and the second edge of a fabric reset shows its 1 at the port, so the
  // four edges of every fabric reset that follows running edges are known.
  function automatic efpga_config reset_design();
    efpga_config c;
    c = edge_design();
    c.set_pair(0, 0, 1, 16'h0000, 16'h0000, 0, 0);
    c.set_init(0, 0, 2, 1);
    void'(c.drive_register(0, 0, 2, SOUTH, 2));
    c.encode();
    return c;
  endfunction

  real reset_rises[$];

  always @(posedge fio_out[8])
    if (watch_edges)
      reset_rises.push_back($realtime);

  // START accepted on the running fabric at edge A, the cfgclk port sampled low from edge A + `after`
  // for four cycles, and a FRAME_DATA write of frame 0 presented during the reset, accepted at the
  // first edge out of it. A write that is performed must see no fabric edge from the edge after its
  // acceptance to half a period after the next edge; one that is refused leaves ERROR = REFUSED.
  task automatic restart_reset_point(int after, string what);
    logic [31:0] error;
    real start_time;
    real write_time;
    real first;
    real last;
    int low;
    wait_running({what, ": running before START"});
    rises.delete();
    reset_rises.delete();
    watch_edges = 1;
    @(negedge cfgclk);
    reg_req = 1;
    reg_we = 1;
    reg_addr = REG_CONTROL;
    reg_wdata = 32'(1 << CONTROL_START) | 32'(1 << CONTROL_RUN);
    if (after == 0)
      cfgclk_rst_n = 0;
    @(posedge cfgclk);
    start_time = $realtime;
    @(negedge cfgclk);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: START not accepted at the first edge", what));
    reg_req = 0;
    for (int n = 1; n < after; n++)
      @(negedge cfgclk);
    cfgclk_rst_n = 0;
    stream_abandon = 1;
    wait_cfg(2);
    reg_req = 1;
    reg_we = 1;
    reg_addr = REG_FRAME_DATA;
    reg_wdata = latest.frame[0];
    wait_cfg((after == 0) ? 1 : 2);
    cfgclk_rst_n = 1;
    // edge B samples the port high, B+2 is the first edge out of the reset
    repeat (3)
      @(posedge cfgclk);
    write_time = $realtime;
    @(negedge cfgclk);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: the write was not accepted at the first edge out of the reset", what));
    reg_req = 0;
    wait_cfg(12);
    watch_edges = 0;
    reg_read(REG_ERROR, error);
    if (error == 0) begin
      first = write_time + cfg_period;
      last = write_time + 2.5 * cfg_period;
      no_edge_between(first, last, {what, ": frame sent and written"});
      foreach (reset_rises[i])
        if (reset_rises[i] + 2.0 * fclk_period >= first - 0.001 && reset_rises[i] - fclk_period <= last + 0.001)
          fail($sformatf("%s: a fabric reset with its second edge at %0.3f ns meets the frame, sent and written from %0.3f to %0.3f ns",
                         what, reset_rises[i], first, last));
    end else if (error != ERR_REFUSED) begin
      fail($sformatf("%s: ERROR %0d after the write", what, error));
    end else begin
      write_control(1, 0, 1);
    end
    one_frame_load({what, ": restart"});
  endtask

  // fclk at 3.5 cfgclk periods: START on the stopped fabric and RUN cleared at once, so that the run
  // request falls during the fabric reset. STATUS is polled until it reads STOPPED, and all four edges
  // of the fabric reset must have passed before the cycle of that read.
  task automatic slow_stop_in_reset(string what);
    logic [31:0] status;
    longint seen;
    real stopped_time;
    int polls;
    write_control(0);
    wait_status(32'h0000_0024, 32'h20, 400, {what, ": paused"}, seen);
    rises.delete();
    reset_rises.delete();
    watch_edges = 1;
    write_control(1, 0, 0, 1);
    write_control(0);
    polls = 0;
    do begin
      reg_access(0, REG_STATUS, 0, status, 1);
      polls++;
    end while (!status[5] && polls < 200);
    stopped_time = accept_time;
    reg_release();
    wait_fclk(6);
    watch_edges = 0;
    if (!status[5])
      fail($sformatf("%s: STATUS %h, the stop was not acknowledged", what, status));
    if (reset_rises.size() != 1)
      fail($sformatf("%s: %0d fabric resets seen, expected one", what, reset_rises.size()));
    else if (reset_rises[0] + 2.0 * fclk_period >= stopped_time - cfg_period - 0.001)
      fail($sformatf("%s: the last edge of the fabric reset at %0.3f ns, STOPPED read at %0.3f ns", what,
                     reset_rises[0] + 2.0 * fclk_period, stopped_time));
    no_edge_between(stopped_time - cfg_period, $realtime, {what, ": STOPPED read"});
  endtask

  // fclk at 100 ns: RUN set on the paused fabric just after an fclk edge and the cfgclk reset held
  // for 24 cycles at once. The reset withdraws the run request after 16 of its cycles, before the
  // next fclk edge samples it, so the fabric runs no edge and STATUS reads STOPPED.
  task automatic held_reset_withdraws(string what);
    longint seen;
    write_control(0);
    wait_status(32'h0000_0024, 32'h20, 400, {what, ": paused"}, seen);
    @(negedge fclk);
    fclk_period = 100.0;
    @(posedge fclk);
    rises.delete();
    reset_rises.delete();
    watch_edges = 1;
    write_control(1);
    cfg_reset(24);
    wait_fclk(10);
    watch_edges = 0;
    if (rises.size() != 0 || reset_rises.size() != 0)
      fail($sformatf("%s: the fabric ran, first edge seen at %0.3f ns", what,
                     (rises.size() != 0) ? rises[0] : reset_rises[0]));
    expect_reg(REG_STATUS, 32'h0000_003F, 32'h20, {what, ": STATUS"});
    @(negedge fclk);
    fclk_period = 1.111;
    wait_fclk(2);
  endtask

  // The cfgclk reset of four cycles asserted 0 to 9 edges after START on the running fabric, at
  // fclk 2.0 ns and 2.7 ns against cfgclk 2.0 ns and at the rated clocks, each at two fclk phases
  // drawn at random. Then a stop during a fabric reset at fclk 7.0 ns, and a held cfgclk reset that
  // withdraws a run request before a 100 ns fclk samples it.
  task automatic test_restart_resets();
    efpga_config image;
    longint cycles;
    real periods[3] = '{2.0, 2.7, 1.111};
    phase_random = new(seed + 97);
    image = reset_design();
    input_mode = 0;
    load_image(image, 0, POSITIONS * WORDS, 0, "reset design", 0, cycles);
    tracking = 0;
    foreach (periods[p]) begin
      @(negedge fclk);
      fclk_period = periods[p];
      wait_fclk(2);
      for (int after = 0; after <= 9; after++)
        for (int trial = 0; trial < 2; trial++)
          restart_reset_point(after, $sformatf("fclk %0.3f ns, cfgclk reset %0d edges after START, trial %0d",
                                               fclk_period, after, trial));
    end
    @(negedge fclk);
    fclk_period = 7.0;
    wait_fclk(2);
    wait_running("fclk 7.000 ns: running");
    slow_stop_in_reset("fclk 7.000 ns, RUN cleared during the fabric reset of a START");
    @(negedge fclk);
    fclk_period = 1.111;
    wait_fclk(2);
    held_reset_withdraws("fclk 100 ns, RUN set and the cfgclk reset held for 24 cycles");
    one_frame_load("after the held cfgclk reset");
  endtask
