module efpga_cbox
  import efpga_pkg::*;
(
  input  logic [SEGMENT_TRACKS-1:0] segment,
  input  logic [CB_INPUTS*CB_SEL-1:0] select,
  output logic [CB_INPUTS-1:0] cluster_in
);

  localparam int REACH = 2 ** CB_SEL;

  // input j reads tracks 4j to 4j+15, wrapping at the segment end
  for (genvar j = 0; j < CB_INPUTS; j++) begin : g_in
    logic [REACH-1:0] reach;

    for (genvar s = 0; s < REACH; s++) begin : g_reach
      assign reach[s] = segment[(4 * j + s) % SEGMENT_TRACKS];
    end

    assign cluster_in[j] = reach[select[j*CB_SEL +: CB_SEL]];
  end

endmodule
