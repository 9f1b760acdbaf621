module efpga_top
  import efpga_pkg::*;
(
  input  logic [95:0] fio_in,
  output logic [95:0] fio_out,

  input  logic [31:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        fclk,
  input  logic        cfgclk,
  input  logic        fclk_rst_n,
  input  logic        cfgclk_rst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  // chains 0, 2 and 3 are joined when the top flops are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int NS_TRACKS = TRACKS * GRID_COLS;
  localparam int EW_TRACKS = TRACKS * GRID_ROWS;

  logic cfg_rst;
  logic fabric_rst;

  logic run;
  logic abort;
  logic clear;
  logic start;
  logic refuse;
  logic lock;
  logic restart;
  logic loading;
  logic valid;
  logic draining;
  logic stopped;
  logic running;
  logic [3:0] error;
  logic [20:0] load_words;
  logic [11:0] load_frames;
  logic [31:0] load_cycles;

  logic single_valid;
  logic [WORD_BITS-1:0] single_data;
  logic [2:0] single_tile;
  logic [FRAME_ADDR_BITS-1:0] single_addr;

  logic [WORD_BITS-1:0] frame_data;
  logic [FRAME_ADDR_BITS-1:0] frame_addr;
  logic [TILES-1:0] frame_we;

  logic run_req;
  logic rst_req;
  logic echo;
  logic gate_en;
  logic frst;
  logic fphase;
  logic fabric_clk;

  logic [FABRIC_IO-1:0] fabric_in;
  logic [FABRIC_IO-1:0] fabric_out;

  logic [NS_TRACKS-1:0] n_in [TILE_ROWS][TILE_COLS];
  logic [NS_TRACKS-1:0] n_out [TILE_ROWS][TILE_COLS];
  logic [NS_TRACKS-1:0] s_in [TILE_ROWS][TILE_COLS];
  logic [NS_TRACKS-1:0] s_out [TILE_ROWS][TILE_COLS];
  logic [EW_TRACKS-1:0] e_in [TILE_ROWS][TILE_COLS];
  logic [EW_TRACKS-1:0] e_out [TILE_ROWS][TILE_COLS];
  logic [EW_TRACKS-1:0] w_in [TILE_ROWS][TILE_COLS];
  logic [EW_TRACKS-1:0] w_out [TILE_ROWS][TILE_COLS];

  logic [TILES:0] tile_scan;

  // resets
  efpga_reset_sync u_cfg_reset (
    .clk(cfgclk),
    .rst_n(cfgclk_rst_n),
    .rst(cfg_rst)
  );

  efpga_reset_sync u_fabric_reset (
    .clk(fclk),
    .rst_n(fclk_rst_n),
    .rst(fabric_rst)
  );

  // configuration side
  efpga_loader u_loader (
    .clk(cfgclk),
    .rst(cfg_rst),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .abort(abort),
    .clear(clear),
    .start(start),
    .refuse(refuse),
    .lock(lock),
    .stopped(stopped),
    .restart(restart),
    .single_valid(single_valid),
    .single_data(single_data),
    .single_tile(single_tile),
    .single_addr(single_addr),
    .frame_data(frame_data),
    .frame_addr(frame_addr),
    .frame_we(frame_we),
    .loading(loading),
    .valid(valid),
    .draining(draining),
    .error(error),
    .load_words(load_words),
    .load_frames(load_frames),
    .load_cycles(load_cycles)
  );

  efpga_regport u_regport (
    .clk(cfgclk),
    .rst(cfg_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .loading(loading),
    .valid(valid),
    .running(running),
    .draining(draining),
    .stopped(stopped),
    .error(error),
    .load_words(load_words),
    .load_frames(load_frames),
    .load_cycles(load_cycles),
    .run(run),
    .abort(abort),
    .clear(clear),
    .start(start),
    .refuse(refuse),
    .lock(lock),
    .single_valid(single_valid),
    .single_data(single_data),
    .single_tile(single_tile),
    .single_addr(single_addr)
  );

  efpga_run_ctrl u_run_ctrl (
    .clk(cfgclk),
    .rst(cfg_rst),
    .valid(valid),
    .run(run),
    .restart(restart),
    .run_req(run_req),
    .rst_req(rst_req),
    .echo(echo),
    .stopped(stopped),
    .running(running)
  );

  // fabric clock side
  efpga_clock_ctrl u_clock_ctrl (
    .fclk(fclk),
    .rst(fabric_rst),
    .run_req(run_req),
    .rst_req(rst_req),
    .echo(echo),
    .gate_en(gate_en),
    .frst(frst),
    .fphase(fphase)
  );

  efpga_clock_gate u_root_gate (
    .clk(fclk),
    .enable(gate_en),
    .test_enable(scan_en),
    .gated_clk(fabric_clk)
  );

  efpga_fabric_io u_fabric_io (
    .fclk(fclk),
    .rst(fabric_rst),
    .out_enable(gate_en),
    .fio_in(fio_in),
    .fabric_in(fabric_in),
    .fabric_out(fabric_out),
    .fio_out(fio_out)
  );

  // tile array, tile (c, r) with c west to east and r south to north
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    for (genvar c = 0; c < TILE_COLS; c++) begin : g_col
      localparam int T = r * TILE_COLS + c;

      efpga_tile u_tile (
        .fclk(fabric_clk),
        .cfgclk(cfgclk),
        .frst(frst),
        .crst(cfg_rst),
        .fphase(fphase),
        .chan_n_in(n_in[r][c]),
        .chan_n_out(n_out[r][c]),
        .chan_s_in(s_in[r][c]),
        .chan_s_out(s_out[r][c]),
        .chan_e_in(e_in[r][c]),
        .chan_e_out(e_out[r][c]),
        .chan_w_in(w_in[r][c]),
        .chan_w_out(w_out[r][c]),
        .frame_data(frame_data),
        .frame_addr(frame_addr),
        .frame_we(frame_we[T]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(tile_scan[T]),
        .scan_out(tile_scan[T+1])
      );

      // north side: the row above, or turned around at the array edge
      for (genvar j = 0; j < NS_TRACKS; j++) begin : g_north
        if (r == TILE_ROWS - 1) begin : g_turn
          efpga_repeater u_rep (
            .a(n_out[r][c][j]),
            .y(n_in[r][c][j])
          );
        end else begin : g_link
          efpga_repeater u_rep (
            .a(s_out[r+1][c][j]),
            .y(n_in[r][c][j])
          );
        end
      end

      // east side
      for (genvar j = 0; j < EW_TRACKS; j++) begin : g_east
        if (c == TILE_COLS - 1) begin : g_turn
          efpga_repeater u_rep (
            .a(e_out[r][c][j]),
            .y(e_in[r][c][j])
          );
        end else begin : g_link
          efpga_repeater u_rep (
            .a(w_out[r][c+1][j]),
            .y(e_in[r][c][j])
          );
        end
      end

      // west side
      for (genvar j = 0; j < EW_TRACKS; j++) begin : g_west
        if (c == 0) begin : g_turn
          efpga_repeater u_rep (
            .a(w_out[r][c][j]),
            .y(w_in[r][c][j])
          );
        end else begin : g_link
          efpga_repeater u_rep (
            .a(e_out[r][c-1][j]),
            .y(w_in[r][c][j])
          );
        end
      end

      // south side: the row below, or fabric I/O and turn-arounds at the array edge
      if (r == 0) begin : g_south_edge
        for (genvar x = 0; x < GRID_COLS; x++) begin : g_column
          localparam int G = c * GRID_COLS + x;

          for (genvar i = 0; i < TRACKS; i++) begin : g_track
            if (i < IO_PER_COL) begin : g_io
              assign s_in[r][c][TRACKS*x + i] = fabric_in[G*IO_PER_COL + i];
              assign fabric_out[G*IO_PER_COL + i] = s_out[r][c][TRACKS*x + i];
            end else begin : g_turn
              efpga_repeater u_rep (
                .a(s_out[r][c][TRACKS*x + i]),
                .y(s_in[r][c][TRACKS*x + i])
              );
            end
          end
        end
      end else begin : g_south_link
        for (genvar j = 0; j < NS_TRACKS; j++) begin : g_track
          efpga_repeater u_rep (
            .a(n_out[r-1][c][j]),
            .y(s_in[r][c][j])
          );
        end
      end
    end
  end

  // scan chains, stitched after placement
  assign tile_scan[0] = scan_in[1];
  assign scan_out = {2'b00, tile_scan[TILES], 1'b0};

endmodule
