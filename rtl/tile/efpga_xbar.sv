module efpga_xbar
  import efpga_pkg::*;
(
  input  logic [CLUSTER_INPUTS-1:0] cluster_in,
  input  logic [REGS-1:0] feedback,
  input  logic [XBAR_OUTPUTS*XBAR_SEL-1:0] select,
  output logic [XBAR_OUTPUTS-1:0] pair_in
);

  localparam int SOURCES = 2 ** XBAR_SEL;
  localparam int UNUSED_SOURCES = SOURCES - CLUSTER_INPUTS - REGS;

  // selects 36 to 63 read constant 0
  logic [SOURCES-1:0] source;

  assign source = {{UNUSED_SOURCES{1'b0}}, feedback, cluster_in};

  for (genvar k = 0; k < XBAR_OUTPUTS; k++) begin : g_out
    assign pair_in[k] = source[select[k*XBAR_SEL +: XBAR_SEL]];
  end

endmodule
