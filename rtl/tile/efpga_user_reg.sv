module efpga_user_reg (
  input  logic clk,
  input  logic frst,
  input  logic init,
  input  logic lut_out,
  output logic q
);

  logic next;
  logic held;

  assign next = frst ? init : lut_out;

  // every path into the latch must outlast the pulse, so D passes a hold cell
  HB4xp67_ASAP7_75t_R u_hold (
    .A(next),
    .Y(held)
  );

  DHLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(held),
    .Q(q)
  );

endmodule
