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

// The latch takes D at its closing edge, so only the clock wakes the model. In this design D is
// steady from just after the opening edge to the close (the hold cell outlasts the pulse, and a
// configuration word arrives at the opening edge), so Q ends every pulse as a transparent latch
// would, and a flop clocked at the opening edge takes the old Q.
module DHLx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(negedge CLK)
    Q <= D;

endmodule
