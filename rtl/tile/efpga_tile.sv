module efpga_tile
  import efpga_pkg::*;
(
  input  logic fclk,
  input  logic cfgclk,
  input  logic frst,
  input  logic crst,
  input  logic fphase,

  input  logic [TRACKS*GRID_COLS-1:0] chan_n_in,
  output logic [TRACKS*GRID_COLS-1:0] chan_n_out,
  input  logic [TRACKS*GRID_COLS-1:0] chan_s_in,
  output logic [TRACKS*GRID_COLS-1:0] chan_s_out,
  input  logic [TRACKS*GRID_ROWS-1:0] chan_e_in,
  output logic [TRACKS*GRID_ROWS-1:0] chan_e_out,
  input  logic [TRACKS*GRID_ROWS-1:0] chan_w_in,
  output logic [TRACKS*GRID_ROWS-1:0] chan_w_out,

  input  logic [WORD_BITS-1:0] frame_data,
  input  logic [FRAME_ADDR_BITS-1:0] frame_addr,
  input  logic frame_we,

  // scan_en and scan_in are joined when the chain is stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_mode,
  output logic scan_out
);

  logic [WORD_BITS-1:0] data;
  logic [POSITIONS-1:0] position_select;
  logic [WORDS-1:0] word_select;

  logic [SIDES-1:0][TRACKS-1:0] track_in [POSITIONS];
  logic [SIDES-1:0][TRACKS-1:0] track_out [POSITIONS];

  assign scan_out = 1'b0;

  efpga_frame_if u_frame (
    .cfgclk(cfgclk),
    .crst(crst),
    .scan_mode(scan_mode),
    .frame_data(frame_data),
    .frame_addr(frame_addr),
    .frame_we(frame_we),
    .data(data),
    .position_select(position_select),
    .word_select(word_select)
  );

  // position p = y * GRID_COLS + x, switch box at the north-east corner
  for (genvar p = 0; p < POSITIONS; p++) begin : g_pos
    localparam int X = p % GRID_COLS;
    localparam int Y = p / GRID_COLS;

    // west side: eastbound tracks of h(x,y) come in, westbound leave
    if (X == 0) begin : g_west
      assign track_in[p][SIDE_W] = chan_w_in[TRACKS*Y +: TRACKS];
      assign chan_w_out[TRACKS*Y +: TRACKS] = track_out[p][SIDE_W];
    end else begin : g_west
      assign track_in[p][SIDE_W] = track_out[p-1][SIDE_E];
    end

    // east side
    if (X == GRID_COLS - 1) begin : g_east
      assign track_in[p][SIDE_E] = chan_e_in[TRACKS*Y +: TRACKS];
      assign chan_e_out[TRACKS*Y +: TRACKS] = track_out[p][SIDE_E];
    end else begin : g_east
      assign track_in[p][SIDE_E] = track_out[p+1][SIDE_W];
    end

    // south side: northbound tracks of v(x,y) come in, southbound leave
    if (Y == 0) begin : g_south
      assign track_in[p][SIDE_S] = chan_s_in[TRACKS*X +: TRACKS];
      assign chan_s_out[TRACKS*X +: TRACKS] = track_out[p][SIDE_S];
    end else begin : g_south
      assign track_in[p][SIDE_S] = track_out[p-GRID_COLS][SIDE_N];
    end

    // north side
    if (Y == GRID_ROWS - 1) begin : g_north
      assign track_in[p][SIDE_N] = chan_n_in[TRACKS*X +: TRACKS];
      assign chan_n_out[TRACKS*X +: TRACKS] = track_out[p][SIDE_N];
    end else begin : g_north
      assign track_in[p][SIDE_N] = track_out[p+GRID_COLS][SIDE_S];
    end

    if (p < CLUSTERS) begin : g_cluster
      efpga_cluster u_cluster (
        .fclk(fclk),
        .frst(frst),
        .fphase(fphase),
        .scan_mode(scan_mode),
        .cfgclk(cfgclk),
        .frame_data(data),
        .position_select(position_select[p]),
        .word_select(word_select),
        .track_in(track_in[p]),
        .track_out(track_out[p])
      );
    end else begin : g_empty
      logic [SB_BITS-1:0] sb_select;

      // an empty position keeps its switch box so that the channels stay continuous
      for (genvar w = SB_FIRST_WORD; w < WORDS; w++) begin : g_word
        localparam int FIRST = (w == SB_FIRST_WORD) ? CB_BITS % WORD_BITS : 0;
        localparam int WIDTH = WORD_BITS - FIRST;
        localparam int OFFSET = (w - ROUTE_FIRST_WORD) * WORD_BITS + FIRST - CB_BITS;

        efpga_cfg_word #(
          .FIRST(FIRST),
          .WIDTH(WIDTH)
        ) u_word (
          .cfgclk(cfgclk),
          .position_select(position_select[p]),
          .word_select(word_select[w]),
          .data(data[WORD_BITS-1:FIRST]),
          .bits(sb_select[OFFSET +: WIDTH])
        );
      end

      efpga_sbox u_sbox (
        .track_in(track_in[p]),
        .q('0),
        .select(sb_select),
        .track_out(track_out[p])
      );
    end
  end

endmodule
