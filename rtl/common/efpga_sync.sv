// Two-flop synchronizer. It has no reset: every sample in it, during a reset of its clock domain too,
// is one of the input as its source drives it.
module efpga_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
