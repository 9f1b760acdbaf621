`timescale 1ns / 1ps

module efpga_model_tb;
  import efpga_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, longint got, longint want);
    if (got != want) begin
      failures++;
      $display("MISMATCH %s: got %0h, expected %0h", what, got, want);
    end
  endtask

  // the example of the reference paper, section 1, one frame word per two-bit unit
  task automatic paper_example();
    bit [1:0] units[22] = '{2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00,
                            2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11,
                            2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b00, 2'b01, 2'b01};
    bit [31:0] words[$];
    bit [31:0] stream[$];
    efpga_bitstream coder;
    efpga_decoder decoder;
    foreach (units[i])
      words.push_back({16{units[i]}});
    coder = new();
    coder.encode_coded(words);
    expect_equal("paper codewords", coder.codewords, 7);
    expect_equal("paper literals", coder.literals, 0);
    expect_equal("paper payload words", coder.payload.size(), 2);
    expect_equal("paper payload 0", coder.payload[0], 32'hFE3F_7F7F);
    expect_equal("paper payload 1", coder.payload[1], 32'hAF5E_3E40);

    // the paper's own first codeword 11000 has too few ones for a 32-bit unit
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 8), 32'd1, 32'hC000_0000};
    decoder = new();
    decoder.decode(stream);
    expect_equal("paper prefix error", decoder.error, ERR_BAD_PREFIX);
  endtask

  task automatic frame_map(efpga_random random);
    efpga_config image;
    efpga_config other;
    bit [31:0] data;
    image = new();
    for (int f = 0; f < TOTAL_FRAMES; f++)
      image.set_frame(f, random.next());
    image.decode();
    other = new();
    for (int s = 0; s < SITES; s++) begin
      other.cluster_enable[s] = image.cluster_enable[s];
      other.init[s] = image.init[s];
      for (int p = 0; p < PAIRS; p++) begin
        other.table_a[s][p] = image.table_a[s][p];
        other.table_b[s][p] = image.table_b[s][p];
        other.mode[s][p] = image.mode[s][p];
        other.enable_select[s][p] = image.enable_select[s][p];
      end
      for (int k = 0; k < XBAR_OUTPUTS; k++)
        other.xbar_select[s][k] = image.xbar_select[s][k];
      for (int j = 0; j < INPUTS; j++)
        other.cb_select[s][j] = image.cb_select[s][j];
      for (int t = 0; t < SB_OUTPUTS; t++)
        other.sb_select[s][t] = image.sb_select[s][t];
    end
    other.encode();
    for (int f = 0; f < TOTAL_FRAMES; f++)
      expect_equal($sformatf("frame %0d", f), other.frame[f], image.frame[f] & image.used_mask(f));

    // a few fields by hand at the last site
    data = image.frame[site_first_frame(SITES - 1) + 19];
    expect_equal("switch-box select 0", image.sb_select[SITES - 1][0], data[18:16]);
    data = image.frame[site_first_frame(SITES - 1) + 26];
    expect_equal("switch-box select 79", image.sb_select[SITES - 1][79], data[31:29]);
  endtask

  task automatic round_trip(efpga_random random, int trial);
    efpga_config image;
    efpga_decoder decoder;
    bit [31:0] stream[$];
    bit [31:0] word;
    int first;
    int count;
    int f;
    int length;
    image = new();
    f = 0;
    while (f < TOTAL_FRAMES) begin
      length = (random.below(4) == 0) ? 1 + random.below(1500) : 1 + random.below(4);
      case (random.below(6))
        0: word = 32'h0;
        1: word = 32'hFFFF_FFFF;
        2: word = 32'h5555_5555;
        3: word = 32'hAAAA_AAAA;
        default: word = random.next();
      endcase
      for (int i = 0; i < length && f < TOTAL_FRAMES; i++)
        image.set_frame(f++, (random.below(16) == 0) ? random.next() : word);
    end
    first = random.below(TOTAL_FRAMES);
    count = 1 + random.below(TOTAL_FRAMES - first);
    if (trial == 0) begin
      first = 0;
      count = TOTAL_FRAMES;
    end
    for (int coded = 0; coded < 2; coded++) begin
      void'(efpga_bitstream::make_stream(image, first, count, coded, stream));
      decoder = new();
      decoder.decode(stream);
      expect_equal("round trip error", decoder.error, ERR_NONE);
      expect_equal("round trip frames", decoder.frames_written, count);
      expect_equal("round trip words", decoder.words_taken, stream.size());
      for (int i = 0; i < decoder.frames_written; i++)
        expect_equal($sformatf("round trip frame %0d", first + i), decoder.frame_data[i], image.frame[first + i]);
    end
  endtask

  task automatic error_cases();
    efpga_decoder decoder;
    bit [31:0] stream[$];
    decoder = new();

    stream = '{32'hE1F0_A5C2, efpga_bitstream::header_format(0, 0, 1), 32'd1, 32'h1234};
    decoder.decode(stream);
    expect_equal("bad sync", decoder.error, ERR_BAD_SYNC);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(2, 0, 1), 32'd1, 32'h1234};
    decoder.decode(stream);
    expect_equal("bad format", decoder.error, ERR_BAD_FORMAT);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, 0, 0), 32'd0};
    decoder.decode(stream);
    expect_equal("zero count", decoder.error, ERR_BAD_RANGE);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, TOTAL_FRAMES - 1, 2), 32'd2, 32'h1, 32'h2};
    decoder.decode(stream);
    expect_equal("past the end", decoder.error, ERR_BAD_RANGE);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(0, 0, 2), 32'd3, 32'h1, 32'h2, 32'h3};
    decoder.decode(stream);
    expect_equal("raw length", decoder.error, ERR_BAD_RANGE);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 2), 32'hFFF0_0000};
    decoder.decode(stream);
    expect_equal("coded length zero", decoder.error, ERR_BAD_RANGE);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 4), 32'd1, 32'hE000_0000};
    decoder.decode(stream);
    expect_equal("three ones", decoder.error, ERR_BAD_PREFIX);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 4), 32'd1, 32'hFFFE_0000};
    decoder.decode(stream);
    expect_equal("fifteen ones", decoder.error, ERR_BAD_PREFIX);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 4), 32'd1, 32'hFFFC_0000};
    decoder.decode(stream);
    expect_equal("fourteen ones", decoder.error, ERR_OVERRUN);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 3), 32'd1, 32'hF000_0000};
    decoder.decode(stream);
    expect_equal("one word", decoder.error, ERR_SHORT);
    expect_equal("one word frames", decoder.frames_written, 1);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 10, 3), 32'd1, 32'hF8FC_0000};
    decoder.decode(stream);
    expect_equal("two then overrun", decoder.error, ERR_OVERRUN);
    expect_equal("two then overrun frames", decoder.frames_written, 2);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 1), 32'd2, 32'h0123_4567, 32'h8000_0000};
    decoder.decode(stream);
    expect_equal("literal across words", decoder.error, ERR_NONE);
    expect_equal("literal across words data", decoder.frame_data[0], 32'h0246_8ACF);
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 1), 32'd1, 32'h0123_4567};
    decoder.decode(stream);
    expect_equal("literal cut", decoder.error, ERR_SHORT);

    // ABORT or a refusal against a codeword error: two literals, then three ones and a 0
    stream = '{SYNC_WORD, efpga_bitstream::header_format(1, 0, 3), 32'd3, 32'h0000_0000, 32'h8000_0000,
               32'h3800_0000};
    decoder.decode(stream);
    expect_equal("literals then bad prefix", decoder.error, ERR_BAD_PREFIX);
    expect_equal("literals then bad prefix frames", decoder.frames_written, 2);
    expect_equal("ABORT before the last literal's frame", decoder.halt_allows(ERR_ABORTED, ERR_ABORTED, 1), 1);
    expect_equal("ABORT after every frame", decoder.halt_allows(ERR_ABORTED, ERR_ABORTED, 2), 1);
    expect_equal("ABORT with a frame too many", decoder.halt_allows(ERR_ABORTED, ERR_ABORTED, 3), 0);
    expect_equal("bad prefix ahead of ABORT", decoder.halt_allows(ERR_ABORTED, ERR_BAD_PREFIX, 2), 1);
    expect_equal("bad prefix without the last frame", decoder.halt_allows(ERR_ABORTED, ERR_BAD_PREFIX, 1), 0);
    expect_equal("REFUSED before the last frame", decoder.halt_allows(ERR_REFUSED, ERR_REFUSED, 1), 1);
    expect_equal("ABORTED for a refusal", decoder.halt_allows(ERR_REFUSED, ERR_ABORTED, 1), 0);
  endtask

  // register-side rules of the configuration lock, and its meetings with the other commands
  task automatic control_cases();
    efpga_control control;
    control = new();
    expect_equal("CONTROL reset", control.control_value(), 32'h1);

    control.write_control(32'h11, 1);
    expect_equal("LOCK during a load", control.lock, 0);
    control.write_control(32'h13, 1);
    expect_equal("LOCK with ABORT during a load", control.lock, 0);
    expect_equal("ABORT during a load", control.error, ERR_ABORTED);
    control.write_control(32'h15, 0);
    expect_equal("LOCK with CLEAR", control.lock, 1);
    expect_equal("CLEAR with LOCK", control.error, ERR_NONE);
    expect_equal("CONTROL locked", control.control_value(), 32'h11);

    control.write_control(32'h0, 0);
    expect_equal("write of 0 keeps LOCK", control.control_value(), 32'h10);
    control.write_control(32'hE, 0);
    expect_equal("commands keep LOCK", control.lock, 1);
    expect_equal("START while locked", control.start_taken, 1);
    expect_equal("ABORT with no load", control.error, ERR_NONE);

    control.write_index(32'h5);
    expect_equal("FRAME_DATA while locked", control.write_frame(0, 1), 0);
    expect_equal("REFUSED while locked", control.error, ERR_REFUSED);
    control.write_control(32'h4, 0);
    control.reset();
    expect_equal("reset clears LOCK", control.control_value(), 32'h1);
    control.write_index(32'h5);
    expect_equal("FRAME_DATA unlocked", control.write_frame(0, 1), 1);
    control.write_control(32'h1B, 0);
    expect_equal("LOCK with START and ABORT", control.lock, 1);
    expect_equal("START with LOCK", control.start_taken, 1);
    expect_equal("ABORT ignored with LOCK", control.error, ERR_NONE);

    // the first error stands through a refused write
    control.reset();
    control.write_control(32'h3, 1);
    control.write_control(32'h11, 0);
    expect_equal("FRAME_DATA while locked with ABORTED", control.write_frame(0, 1), 0);
    expect_equal("ABORTED kept", control.error, ERR_ABORTED);
    control.write_control(32'h1D, 0);
    expect_equal("CLEAR with START while ERROR is set", control.error, ERR_NONE);
    expect_equal("START ignored with CLEAR", control.start_taken, 0);
  endtask

  task automatic fabric_checks(efpga_random random);
    efpga_config image;
    efpga_state state;
    efpga_fabric fabric;
    bit [FABRIC_IO-1:0] previous;
    string message;
    int track;
    int j;
    fabric = new();

    // power virus: every register and output toggles
    image = new();
    image.power_virus();
    expect_equal("virus loops", image.loop_count, 0);
    expect_equal("virus hops", image.hop_violations(message), 0);
    state = new(image);
    state.reset_left = RESET_EDGES;
    for (int n = 0; n < 12; n++) begin
      previous = state.fio_out;
      fabric.fabric_edge(state, {FABRIC_IO{n[0]}});
      if (n > RESET_EDGES + 1) begin
        expect_equal("virus outputs toggle", state.fio_out ^ previous, {FABRIC_IO{1'b1}});
        for (int s = 0; s < SITES; s++)
          if (site_has_cluster(s))
            expect_equal("virus registers", state.q[s], image.init[s] ^ {16{n[0] ^ 1'b1}});
      end
    end

    // fabric input to a register in site (1,0), out again on the south edge of column 1
    image = new();
    image.enable_cluster(1, 0);
    j = image.input_for_track(1, 5);
    void'(image.connect_input(1, 0, j, 5));
    image.set_input(1, 0, 0, 0, j);
    image.set_pair(1, 0, 0, 16'hAAAA, 16'h0000);
    track = image.drive_register(1, 0, 0, SOUTH);
    image.encode();
    expect_equal("builder hops", image.hop_violations(message), 0);
    state = new(image);
    state.reset_left = RESET_EDGES;
    for (int n = 0; n < RESET_EDGES; n++)
      fabric.fabric_edge(state, '0);
    fabric.fabric_edge(state, 96'(1) << (IO_PER_COL + 5));
    fabric.fabric_edge(state, '0);
    expect_equal("fabric input to output", state.fio_out[IO_PER_COL + track], 1);
    fabric.fabric_edge(state, '0);
    expect_equal("fabric input to output, next", state.fio_out[IO_PER_COL + track], 0);

    // random fabrics stay loop-free and keep the hop rule
    for (int trial = 0; trial < 4; trial++) begin
      image = new();
      image.randomize_fabric(random);
      expect_equal("random loops", image.loop_count, 0);
      expect_equal("random hops", image.hop_violations(message), 0);
    end
  endtask

  initial begin
    efpga_random random;
    random = new(7);
    paper_example();
    frame_map(random);
    for (int trial = 0; trial < 20; trial++)
      round_trip(random, trial);
    error_cases();
    expect_equal("ID", ID_VALUE, (TILES == 16) ? 32'h4546_1400 | 32'(REVISION) : 32'h4546_0000 | (32'(CLUSTERS) << 8) | 32'(REVISION));
    if (HAS_LOCK)
      control_cases();
    fabric_checks(random);
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d)", failures);
    $finish;
  end
endmodule
