module efpga_frame_if
  import efpga_pkg::*;
(
  input  logic cfgclk,
  input  logic crst,
  input  logic scan_mode,
  input  logic [WORD_BITS-1:0] frame_data,
  input  logic [FRAME_ADDR_BITS-1:0] frame_addr,
  input  logic frame_we,
  output logic [WORD_BITS-1:0] data,
  output logic [POSITIONS-1:0] position_select,
  output logic [WORDS-1:0] word_select
);

  localparam int POSITION_BITS = FRAME_ADDR_BITS - WORD_ADDR_BITS;

  logic write;
  logic [POSITION_BITS-1:0] position;
  logic [WORD_ADDR_BITS-1:0] word;

  // frame register
  always_ff @(posedge cfgclk) begin
    if (crst) begin
      data <= '0;
    end else begin
      data <= frame_data;
    end
  end

  // gate enables are decoded from the ports a cycle ahead of the data
  assign write = frame_we & ~crst & ~scan_mode;
  assign position = frame_addr[FRAME_ADDR_BITS-1:WORD_ADDR_BITS];
  assign word = frame_addr[WORD_ADDR_BITS-1:0];

  for (genvar p = 0; p < POSITIONS; p++) begin : g_pos
    assign position_select[p] = write & (position == POSITION_BITS'(p));
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign word_select[w] = (word == WORD_ADDR_BITS'(w));
  end

endmodule
