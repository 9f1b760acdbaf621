module efpga_frame_locate
  import efpga_pkg::*;
(
  input  logic                        clk,
  input  logic [FRAME_INDEX_BITS-1:0] index,
  output logic [2:0]                  tile,
  output logic [FRAME_ADDR_BITS-1:0]  frame_addr
);

  localparam int SLOT_BITS = 6;
  localparam int POSITION_BITS = FRAME_ADDR_BITS - WORD_ADDR_BITS;

  logic [WORD_ADDR_BITS-1:0] index_low;
  logic [SLOT_BITS-1:0]      slot;
  logic [WORD_ADDR_BITS-1:0] word;
  logic [POSITION_BITS-1:0]  position;

  // index / 27 as (index * 1214) >> 15, exact below 1727 and so for every frame
  always_ff @(posedge clk) begin
    index_low <= index[WORD_ADDR_BITS-1:0];
    slot <= SLOT_BITS'((21'(index) * 21'd1214) >> 15);
  end

  // index - 27 * slot taken modulo 32, where -27 is +5
  assign word = index_low + WORD_ADDR_BITS'(slot * 6'd5);

  assign tile = 3'(slot / SLOT_BITS'(POSITIONS));
  assign position = POSITION_BITS'(slot % SLOT_BITS'(POSITIONS));
  assign frame_addr = {position, word};

endmodule
