module efpga_sbox
  import efpga_pkg::*;
(
  input  logic [SIDES-1:0][TRACKS-1:0] track_in,
  input  logic [REGS-1:0] q,
  input  logic [SB_BITS-1:0] select,
  output logic [SIDES-1:0][TRACKS-1:0] track_out
);

  for (genvar d = 0; d < SIDES; d++) begin : g_dir
    for (genvar i = 0; i < TRACKS; i++) begin : g_track
      logic [SB_SEL-1:0] sel;
      logic [2:0] turned;
      logic [3:0] reg_group;
      logic reg_bit;
      logic mux_out;

      assign sel = select[(TRACKS*d + i)*SB_SEL +: SB_SEL];

      // selects 1 to 3 take the other three sides in the order N E S W
      for (genvar k = 0; k < 3; k++) begin : g_turn
        localparam int FROM = (k < d) ? k : k + 1;

        logic enable;

        assign enable = (sel == SB_SEL'(k + 1));

        efpga_turn u_arc (
          .track(track_in[FROM][i]),
          .enable(enable),
          .out(turned[k])
        );
      end

      // selects 4 to 7 take one of four register outputs
      assign reg_group = q[4*(i%4) +: 4];
      assign reg_bit = sel[2] & reg_group[sel[1:0]];
      assign mux_out = (|turned) | reg_bit;

      efpga_seg_driver u_drive (
        .in(mux_out),
        .out(track_out[d][i])
      );
    end
  end

endmodule
