module efpga_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;

  // plain flops, because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    rst <= ~stage1;
  end

endmodule
