`timescale 1ns/1ps

// A latch or gate whose clock is unknown turns its state unknown unless the data agrees, so no
// X is hidden by the model.

module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  reg state;

  always @(CLK or D)
    if (CLK === 1'b1)
      state = D;
    else if (CLK !== 1'b0 && state !== D)
      state = 1'bx;

  assign #0.010 Q = state;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

module AND2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input A, B;

  assign Y = A & B;
endmodule

module BUFx2_ASAP7_75t_R (Y, A);
  output Y;
  input A;

  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_R (Y, A);
  output Y;
  input A;

  assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (Y, A);
  output Y;
  input A;

  assign Y = ~A;
endmodule
