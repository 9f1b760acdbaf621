module two_latch (
  input  fclk,
  input  cluster_en,
  input  pair_en,
  input  fio_in,
  input  hop_sel,
  input  [3:0] truth,
  output fio_out,
  output chain_out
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

  // three-latch chain on the same pulse, ending at a flop
  wire d_c0;
  wire q_c0;
  wire route_0;
  wire route_1;
  wire route_2;
  wire route_3;
  wire route_4;
  wire route_5;
  wire route_6;
  wire route_7;
  wire route_8;
  wire lut_c1;
  wire d_c1;
  wire q_c1;
  wire xbar_c2;
  wire lut_c2;
  wire d_c2;
  wire q_c2;
  wire chain_out_n;

  HB4xp67_ASAP7_75t_R u_hold_c0 (.A(truth[3]), .Y(d_c0));
  DHLx1_ASAP7_75t_R u_user_reg_c0 (.CLK(pair_clk), .D(d_c0), .Q(q_c0));

  // the long path stands in for a placed crossbar with its wires, long enough to borrow at SS
  HB4xp67_ASAP7_75t_R u_route_0 (.A(q_c0), .Y(route_0));
  HB4xp67_ASAP7_75t_R u_route_1 (.A(route_0), .Y(route_1));
  HB4xp67_ASAP7_75t_R u_route_2 (.A(route_1), .Y(route_2));
  HB4xp67_ASAP7_75t_R u_route_3 (.A(route_2), .Y(route_3));
  HB4xp67_ASAP7_75t_R u_route_4 (.A(route_3), .Y(route_4));
  HB4xp67_ASAP7_75t_R u_route_5 (.A(route_4), .Y(route_5));
  HB4xp67_ASAP7_75t_R u_route_6 (.A(route_5), .Y(route_6));
  HB4xp67_ASAP7_75t_R u_route_7 (.A(route_6), .Y(route_7));
  HB2xp67_ASAP7_75t_R u_route_8 (.A(route_7), .Y(route_8));
  AO22x1_ASAP7_75t_R u_lut_c1 (.A1(route_8), .A2(truth[0]), .B1(truth[1]), .B2(truth[2]), .Y(lut_c1));
  HB4xp67_ASAP7_75t_R u_hold_c1 (.A(lut_c1), .Y(d_c1));
  DHLx1_ASAP7_75t_R u_user_reg_c1 (.CLK(pair_clk), .D(d_c1), .Q(q_c1));

  AO22x1_ASAP7_75t_R u_xbar_c2 (.A1(q_c1), .A2(truth[2]), .B1(truth[0]), .B2(truth[1]), .Y(xbar_c2));
  AO22x1_ASAP7_75t_R u_lut_c2 (.A1(xbar_c2), .A2(truth[3]), .B1(truth[0]), .B2(truth[2]), .Y(lut_c2));
  HB4xp67_ASAP7_75t_R u_hold_c2 (.A(lut_c2), .Y(d_c2));
  DHLx1_ASAP7_75t_R u_user_reg_c2 (.CLK(pair_clk), .D(d_c2), .Q(q_c2));

  DFFHQNx1_ASAP7_75t_R u_chain_out_reg (.CLK(fclk), .D(q_c2), .QN(chain_out_n));
  INVx1_ASAP7_75t_R u_chain_out_inv (.A(chain_out_n), .Y(chain_out));

endmodule
