`timescale 1ns/1ps

module HB2xp67_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign #0.020 Y = A;

endmodule

module HB4xp67_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign #0.150 Y = A;

endmodule
