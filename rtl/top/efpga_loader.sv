module efpga_loader
  import efpga_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic [31:0]                cfg_data,
  input  logic                       cfg_valid,
  output logic                       cfg_ready,

  input  logic                       abort,
  input  logic                       clear,
  input  logic                       start,
  input  logic                       refuse,
  input  logic                       lock,
  input  logic                       stopped,
  output logic                       restart,

  input  logic                       single_valid,
  input  logic [WORD_BITS-1:0]       single_data,
  input  logic [2:0]                 single_tile,
  input  logic [FRAME_ADDR_BITS-1:0] single_addr,

  output logic [WORD_BITS-1:0]       frame_data,
  output logic [FRAME_ADDR_BITS-1:0] frame_addr,
  output logic [TILES-1:0]           frame_we,

  output logic                       loading,
  output logic                       valid,
  output logic                       draining,
  output logic [3:0]                 error,
  output logic [20:0]                load_words,
  output logic [11:0]                load_frames,
  output logic [31:0]                load_cycles
);

  localparam int POSITION_BITS = FRAME_ADDR_BITS - WORD_ADDR_BITS;

  typedef enum logic [1:0] {
    HEAD0,
    HEAD1,
    HEAD2,
    LOAD
  } state_t;

  state_t state;

  logic [31:0] word;
  logic        word_valid;
  logic        word_ready;
  logic        consume;

  logic        coded;
  logic [11:0] first;
  logic [11:0] count;
  logic [19:0] words_left;
  logic [11:0] decode_left;
  logic [11:0] frames_left;

  logic        failed;
  logic        set_error;
  logic        clear_ok;
  logic        in_load;
  logic        halt;
  logic        sync_bad;
  logic        format_bad;
  logic        range_bad;
  logic        take_head0;
  logic        take_head1;
  logic        take_head2;
  logic        header_accept;
  logic        header_done;
  logic        last_frame;
  logic        last_word;
  logic        complete;
  logic        start_ok;
  logic [3:0]  new_error;

  logic        src_valid;
  logic [31:0] src_word;
  logic [10:0] src_count;
  logic        src_go;
  logic        src_ready;
  logic        src_sent;
  logic        emit;
  logic        load_src;

  logic        raw_take;
  logic        decoding;
  logic        decide;
  logic        append;
  logic        advance;
  logic        accept_code;
  logic        pad_drop;
  logic        room;
  logic        deep;
  logic        head_literal;
  logic        head_run;
  logic        head_bad;
  logic        head_complete;
  logic [31:0] head_word;
  logic [3:0]  head_exponent;
  logic [10:0] run_words;
  logic        bad_prefix;
  logic        short;
  logic        overrun;

  logic [2:0]                 tile;
  logic [POSITION_BITS-1:0]   position;
  logic [WORD_ADDR_BITS-1:0]  frame_word;
  logic [2:0]                 start_tile;
  logic [FRAME_ADDR_BITS-1:0] start_addr;

  // stream input, emptied by an accepted CLEAR and at the edge that sets an error
  efpga_stream_skid u_skid (
    .clk(clk),
    .rst(rst),
    .flush(clear_ok | set_error),
    .hold(lock),
    .in_data(cfg_data),
    .in_valid(cfg_valid),
    .in_ready(cfg_ready),
    .out_data(word),
    .out_valid(word_valid),
    .out_ready(word_ready)
  );

  assign failed = error != ERR_NONE;
  assign loading = state != HEAD0;
  assign in_load = state == LOAD;
  assign consume = word_valid & word_ready;

  // CLEAR is ignored while a load runs
  assign clear_ok = clear & ~loading;

  // header, taken whenever a word is there
  assign take_head0 = word_valid & ~failed & ~clear_ok & (state == HEAD0);
  assign take_head1 = word_valid & ~failed & (state == HEAD1);
  assign take_head2 = word_valid & ~failed & (state == HEAD2);

  assign sync_bad = word != SYNC_PATTERN;
  assign format_bad = (word[31:28] != FORMAT_RAW) && (word[31:28] != FORMAT_CODED);
  assign range_bad = (count == 12'd0)
                     || ((13'(first) + 13'(count)) > 13'(TOTAL_FRAMES))
                     || (coded ? (word[19:0] == 20'd0) : (word[19:0] != 20'(count)));
  assign header_accept = take_head2 & ~range_bad;

  always_ff @(posedge clk) begin
    if (take_head1) begin
      coded <= word[31:28] == FORMAT_CODED;
      first <= word[23:12];
      count <= word[11:0];
    end
  end

  // frame source, one word per cycle once the fabric is stopped
  assign src_go = in_load & src_valid & stopped;
  assign src_ready = ~src_valid | (src_go & (src_count == 11'd1));
  assign halt = clear_ok | (loading & (abort | refuse));
  assign emit = src_go & ~halt;

  // A codeword is judged only once the last frame of the one before has been sent, so an edge that
  // halts that frame judges none. The raw payload and the word count keep src_ready, which leaves
  // the register port's decodes off the counter's carry chain.
  assign src_sent = ~src_valid | (emit & (src_count == 11'd1));

  // raw payload
  assign raw_take = in_load & ~coded & word_valid & src_ready & (words_left != 20'd0);

  // coded payload
  efpga_code_window u_window (
    .clk(clk),
    .rst(rst),
    .flush(clear_ok | header_accept),
    .append(append),
    .word_in(word),
    .advance(advance),
    .room(room),
    .deep(deep),
    .head_literal(head_literal),
    .head_run(head_run),
    .head_bad(head_bad),
    .head_complete(head_complete),
    .head_word(head_word),
    .head_exponent(head_exponent)
  );

  assign decoding = in_load & coded & (decode_left != 12'd0);
  assign decide = decoding & src_sent & (deep | (words_left == 20'd0));
  assign run_words = 11'd1 << head_exponent;
  assign bad_prefix = decide & head_bad;
  assign short = decide & ~head_bad & ~head_complete;
  assign overrun = decide & ~head_bad & head_complete & head_run & (12'(run_words) > decode_left);
  assign accept_code = decide & ~head_bad & head_complete & ~overrun;

  // the window drops the head at every decision, even a bad one, because an error ends the
  // load and those bits are never read again. This keeps the error checks off the window's path.
  assign advance = decide;
  assign append = decoding & word_valid & room & (words_left != 20'd0);
  assign pad_drop = in_load & coded & (decode_left == 12'd0) & word_valid & (words_left != 20'd0);

  always_comb begin
    if (failed || (state != LOAD)) begin
      word_ready = 1'b1;
    end else if (!coded) begin
      word_ready = src_ready & (words_left != 20'd0);
    end else if (decode_left != 12'd0) begin
      word_ready = room & (words_left != 20'd0);
    end else begin
      word_ready = words_left != 20'd0;
    end
  end

  assign load_src = raw_take | accept_code;

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      src_valid <= 1'b0;
    end else if (load_src) begin
      src_valid <= 1'b1;
    end else if (src_go && (src_count == 11'd1)) begin
      src_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_take) begin
      src_word <= word;
      src_count <= 11'd1;
    end else if (accept_code) begin
      src_word <= head_word;
      src_count <= head_literal ? 11'd1 : run_words;
    end else if (src_go) begin
      src_count <= src_count - 11'd1;
    end
  end

  // load progress
  always_ff @(posedge clk) begin
    if (header_accept) begin
      words_left <= word[19:0];
      decode_left <= count;
      frames_left <= count;
    end else begin
      if (raw_take || append || pad_drop) begin
        words_left <= words_left - 20'd1;
      end
      if (raw_take) begin
        decode_left <= decode_left - 12'd1;
      end else if (accept_code) begin
        decode_left <= decode_left - (head_literal ? 12'd1 : 12'(run_words));
      end
      if (emit) begin
        frames_left <= frames_left - 12'd1;
      end
    end
  end

  // the load completes at the later of the edges that send the last frame and take the last
  // payload word. A coded word is appended only while frames remain, so it never ends a load.
  assign last_frame = (frames_left == 12'd0) | ((frames_left == 12'd1) & emit);
  assign last_word = (words_left == 20'd0) | ((words_left == 20'd1) & (raw_take | pad_drop));
  assign complete = in_load & last_frame & last_word & ~halt;
  assign start_ok = start & ~loading & ~failed;
  assign restart = complete | start_ok;

  // errors, first one kept
  always_comb begin
    if (take_head0 && sync_bad) begin
      new_error = ERR_BAD_SYNC;
    end else if (take_head1 && format_bad) begin
      new_error = ERR_BAD_FORMAT;
    end else if (take_head2 && range_bad) begin
      new_error = ERR_BAD_RANGE;
    end else if (bad_prefix) begin
      new_error = ERR_BAD_PREFIX;
    end else if (overrun) begin
      new_error = ERR_OVERRUN;
    end else if (short) begin
      new_error = ERR_SHORT;
    end else if (loading && abort) begin
      new_error = ERR_ABORTED;
    end else if (refuse) begin
      new_error = ERR_REFUSED;
    end else begin
      new_error = ERR_NONE;
    end
  end

  assign set_error = ~failed & (new_error != ERR_NONE);

  always_ff @(posedge clk) begin
    if (rst || clear_ok) begin
      error <= ERR_NONE;
    end else if (!failed) begin
      error <= new_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_ok || (new_error != ERR_NONE)) begin
      state <= HEAD0;
    end else begin
      case (state)
        HEAD0: begin
          if (take_head0) begin
            state <= HEAD1;
          end
        end
        HEAD1: begin
          if (take_head1) begin
            state <= HEAD2;
          end
        end
        HEAD2: begin
          if (take_head2) begin
            state <= LOAD;
          end
        end
        default: begin
          if (complete) begin
            state <= HEAD0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || header_accept) begin
      valid <= 1'b0;
    end else if (restart) begin
      valid <= 1'b1;
    end
  end

  // every stream word is dropped while an error stands
  assign draining = failed;

  // counters of the last load
  always_ff @(posedge clk) begin
    if (rst) begin
      load_words <= 21'd0;
      load_frames <= 12'd0;
      load_cycles <= 32'd0;
    end else if (take_head0) begin
      load_words <= 21'd1;
      load_frames <= 12'd0;
      load_cycles <= 32'd0;
    end else begin
      if (consume && loading) begin
        load_words <= load_words + 21'd1;
      end
      if (emit) begin
        load_frames <= load_frames + 12'd1;
      end
      if (loading && (load_cycles != 32'hFFFF_FFFF)) begin
        load_cycles <= load_cycles + 32'd1;
      end
    end
  end

  // frame address, placed a cycle after the header so that the locate stage has settled
  efpga_frame_locate u_locate (
    .clk(clk),
    .index(first),
    .tile(start_tile),
    .frame_addr(start_addr)
  );

  always_ff @(posedge clk) begin
    header_done <= header_accept;
  end

  always_ff @(posedge clk) begin
    if (header_done) begin
      tile <= start_tile;
      position <= start_addr[FRAME_ADDR_BITS-1:WORD_ADDR_BITS];
      frame_word <= start_addr[WORD_ADDR_BITS-1:0];
    end else if (emit) begin
      if (frame_word == WORD_ADDR_BITS'(WORDS - 1)) begin
        frame_word <= '0;
        if (position == POSITION_BITS'(POSITIONS - 1)) begin
          position <= '0;
          tile <= tile + 3'd1;
        end else begin
          position <= position + 1'b1;
        end
      end else begin
        frame_word <= frame_word + 1'b1;
      end
    end
  end

  // frame bus, a single-frame write never meets a stream load here
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_we <= '0;
      frame_data <= '0;
      frame_addr <= '0;
    end else begin
      frame_we <= '0;
      if (single_valid) begin
        frame_we[single_tile] <= 1'b1;
        frame_data <= single_data;
        frame_addr <= single_addr;
      end else if (emit) begin
        frame_we[tile] <= 1'b1;
        frame_data <= src_word;
        frame_addr <= {position, frame_word};
      end
    end
  end

endmodule
