module efpga_cluster
  import efpga_pkg::*;
(
  input  logic fclk,
  input  logic frst,
  input  logic fphase,
  input  logic scan_mode,
  input  logic cfgclk,
  input  logic [WORD_BITS-1:0] frame_data,
  input  logic position_select,
  input  logic [WORDS-1:0] word_select,
  input  logic [SIDES-1:0][TRACKS-1:0] track_in,
  output logic [SIDES-1:0][TRACKS-1:0] track_out
);

  logic [WORD_BITS-1:0] word [WORDS];

  logic [PAIRS-1:0][15:0] table_a;
  logic [PAIRS-1:0][15:0] table_b;
  logic [PAIRS-1:0] mode;
  logic [XBAR_OUTPUTS*XBAR_SEL-1:0] xbar_select;
  logic cluster_enable;
  logic [REGS-1:0] init;
  logic [PAIRS-1:0][1:0] enable_select;
  logic [ROUTE_BITS-1:0] route;

  logic pulse;
  logic [CLUSTER_INPUTS-1:0] cin;
  logic [XBAR_OUTPUTS-1:0] pair_in;
  logic [REGS-1:0] q;

  // configuration words
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam bit SPARE_TOP = (w % 2 == 1) && (w < INIT_WORD) && (w != 1);
    localparam int WIDTH = SPARE_TOP ? WORD_BITS - 1 : WORD_BITS;

    efpga_cfg_word #(
      .WIDTH(WIDTH)
    ) u_word (
      .cfgclk(cfgclk),
      .position_select(position_select),
      .word_select(word_select[w]),
      .data(frame_data[WIDTH-1:0]),
      .bits(word[w][WIDTH-1:0])
    );

    // bit 31 of the odd words above word 1 has no latch
    if (SPARE_TOP) begin : g_spare
      assign word[w][WORD_BITS-1] = 1'b0;
    end
  end

  // frame map
  for (genvar p = 0; p < PAIRS; p++) begin : g_field
    assign table_a[p] = word[2*p][15:0];
    assign table_b[p] = word[2*p][31:16];
    assign xbar_select[p*PAIR_INPUTS*XBAR_SEL +: PAIR_INPUTS*XBAR_SEL] = word[2*p+1][PAIR_INPUTS*XBAR_SEL-1:0];
    assign mode[p] = word[2*p+1][30];
    assign enable_select[p] = word[INIT_WORD][16+2*p +: 2];
  end

  assign cluster_enable = word[1][31];
  assign init = word[INIT_WORD][REGS-1:0];

  for (genvar w = ROUTE_FIRST_WORD; w < WORDS; w++) begin : g_route
    assign route[(w-ROUTE_FIRST_WORD)*WORD_BITS +: WORD_BITS] = word[w];
  end

  efpga_pulse_gen u_pgen (
    .fclk(fclk),
    .enable(cluster_enable),
    .scan_mode(scan_mode),
    .pulse(pulse)
  );

  // connection blocks
  efpga_cbox u_cbx (
    .segment({track_out[SIDE_W], track_in[SIDE_W]}),
    .select(route[0 +: CB_BITS/2]),
    .cluster_in(cin[0 +: CB_INPUTS])
  );

  efpga_cbox u_cby (
    .segment({track_out[SIDE_S], track_in[SIDE_S]}),
    .select(route[CB_BITS/2 +: CB_BITS/2]),
    .cluster_in(cin[CB_INPUTS +: CB_INPUTS])
  );

  efpga_xbar u_xbar (
    .cluster_in(cin),
    .feedback(q),
    .select(xbar_select),
    .pair_in(pair_in)
  );

  // pairs and their registers
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic out_a;
    logic out_b;
    logic phase_enable;
    logic gate_enable;
    logic pair_clk;

    efpga_lut_pair u_lut (
      .in(pair_in[p*PAIR_INPUTS +: PAIR_INPUTS]),
      .table_a(table_a[p]),
      .table_b(table_b[p]),
      .mode(mode[p]),
      .out_a(out_a),
      .out_b(out_b)
    );

    // a routed enable acts only on fphase edges
    always_comb begin
      case (enable_select[p])
        2'd0: phase_enable = 1'b1;
        2'd1: phase_enable = fphase;
        2'd2: phase_enable = fphase & cin[18];
        default: phase_enable = fphase & cin[19];
      endcase
    end

    assign gate_enable = frst | phase_enable;

    efpga_clock_gate u_pairgate (
      .clk(pulse),
      .enable(gate_enable),
      .test_enable(1'b0),
      .gated_clk(pair_clk)
    );

    efpga_user_reg u_reg_a (
      .clk(pair_clk),
      .frst(frst),
      .init(init[2*p]),
      .lut_out(out_a),
      .q(q[2*p])
    );

    efpga_user_reg u_reg_b (
      .clk(pair_clk),
      .frst(frst),
      .init(init[2*p+1]),
      .lut_out(out_b),
      .q(q[2*p+1])
    );
  end

  efpga_sbox u_sbox (
    .track_in(track_in),
    .q(q),
    .select(route[CB_BITS +: SB_BITS]),
    .track_out(track_out)
  );

endmodule
