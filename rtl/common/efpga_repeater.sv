module efpga_repeater (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_R u_rep (
    .A(a),
    .Y(y)
  );

endmodule
