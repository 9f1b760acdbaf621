module efpga_cfg_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DHLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(d),
    .Q(q)
  );

endmodule
