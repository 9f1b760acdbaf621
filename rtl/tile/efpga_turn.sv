module efpga_turn (
  input  logic track,
  input  logic enable,
  output logic out
);

  AND2x2_ASAP7_75t_R u_turn (
    .A(track),
    .B(enable),
    .Y(out)
  );

endmodule
