module efpga_pulse_gen (
  input  logic fclk,
  input  logic enable,
  input  logic scan_mode,
  output logic pulse
);

  logic gate_enable;
  logic gated;
  logic delay0;
  logic delay1;
  logic delay2;
  logic delayed_n;

  assign gate_enable = enable & ~scan_mode;

  efpga_clock_gate u_pgen_gate (
    .clk(fclk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gated_clk(gated)
  );

  // pulse width is the delay of the chain and the inverter
  HB2xp67_ASAP7_75t_R u_pgen_delay0 (
    .A(gated),
    .Y(delay0)
  );

  HB2xp67_ASAP7_75t_R u_pgen_delay1 (
    .A(delay0),
    .Y(delay1)
  );

  HB2xp67_ASAP7_75t_R u_pgen_delay2 (
    .A(delay1),
    .Y(delay2)
  );

  INVx1_ASAP7_75t_R u_pgen_inv (
    .A(delay2),
    .Y(delayed_n)
  );

  AND2x2_ASAP7_75t_R u_pgen_and (
    .A(gated),
    .B(delayed_n),
    .Y(pulse)
  );

endmodule
