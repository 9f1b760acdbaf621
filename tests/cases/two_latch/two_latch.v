module two_latch (
  input  fclk,
  input  cluster_en,
  input  pair_en,
  input  fio_in,
  input  hop_sel,
  input  [3:0] truth,
  output fio_out
);

  wire tie_lo;
  wire gclk;
  wire chain_0;
  wire chain_1;
  wire chain_2;
  wire chain_n;
  wire pulse;
  wire pair_clk;
  wire fio_in_n;
  wire hop_sel_n;
  wire hop_track;
  wire xbar_a;
  wire d_a;
  wire q_a;
  wire q_a_n;
  wire lut_low;
  wire lut_high;
  wire lut_out;
  wire d_b;
  wire q_b;
  wire fio_out_n;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));

  // pulse generator
  ICGx1_ASAP7_75t_R u_pgen_gate (.CLK(fclk), .ENA(cluster_en), .SE(tie_lo), .GCLK(gclk));
  HB2xp67_ASAP7_75t_R u_pgen_delay_0 (.A(gclk), .Y(chain_0));
  HB2xp67_ASAP7_75t_R u_pgen_delay_1 (.A(chain_0), .Y(chain_1));
  HB2xp67_ASAP7_75t_R u_pgen_delay_2 (.A(chain_1), .Y(chain_2));
  INVx1_ASAP7_75t_R u_pgen_inv (.A(chain_2), .Y(chain_n));
  AND2x2_ASAP7_75t_R u_pgen_and (.A(gclk), .B(chain_n), .Y(pulse));

  // pair clock gate
  ICGx1_ASAP7_75t_R u_pair_gate (.CLK(pulse), .ENA(pair_en), .SE(tie_lo), .GCLK(pair_clk));

  // fabric input register
  DFFHQNx1_ASAP7_75t_R u_fio_in_reg (.CLK(fclk), .D(fio_in), .QN(fio_in_n));

  // register a: the fabric input or the hop back from register b
  INVx1_ASAP7_75t_R u_xbar_inv (.A(hop_sel), .Y(hop_sel_n));
  BUFx2_ASAP7_75t_R u_segdrv (.A(q_b), .Y(hop_track));
  AO22x1_ASAP7_75t_R u_xbar_a (.A1(fio_in_n), .A2(hop_sel_n), .B1(hop_track), .B2(hop_sel), .Y(xbar_a));
  HB4xp67_ASAP7_75t_R u_hold_a (.A(xbar_a), .Y(d_a));
  DHLx1_ASAP7_75t_R u_user_reg_a (.CLK(pair_clk), .D(d_a), .Q(q_a));

  // two-level lookup from register a
  INVx1_ASAP7_75t_R u_lut_inv (.A(q_a), .Y(q_a_n));
  AO22x1_ASAP7_75t_R u_lut_low (.A1(q_a_n), .A2(truth[0]), .B1(q_a), .B2(truth[1]), .Y(lut_low));
  AO22x1_ASAP7_75t_R u_lut_high (.A1(q_a_n), .A2(truth[2]), .B1(q_a), .B2(truth[3]), .Y(lut_high));
  AO22x1_ASAP7_75t_R u_lut_out (.A1(lut_low), .A2(hop_sel_n), .B1(lut_high), .B2(hop_sel), .Y(lut_out));

  // register b
  HB4xp67_ASAP7_75t_R u_hold_b (.A(lut_out), .Y(d_b));
  DHLx1_ASAP7_75t_R u_user_reg_b (.CLK(pair_clk), .D(d_b), .Q(q_b));

  // fabric output register
  DFFHQNx1_ASAP7_75t_R u_fio_out_reg (.CLK(fclk), .D(q_b), .QN(fio_out_n));
  INVx1_ASAP7_75t_R u_fio_out_inv (.A(fio_out_n), .Y(fio_out));

endmodule
