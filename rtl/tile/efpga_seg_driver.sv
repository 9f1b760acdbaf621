module efpga_seg_driver (
  input  logic in,
  output logic out
);

  BUFx2_ASAP7_75t_R u_segdrv (
    .A(in),
    .Y(out)
  );

endmodule
