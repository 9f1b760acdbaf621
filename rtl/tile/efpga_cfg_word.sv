module efpga_cfg_word #(
  parameter int FIRST = 0,
  parameter int WIDTH = 32
) (
  input  logic cfgclk,
  input  logic position_select,
  input  logic word_select,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] bits
);

  logic write_enable;
  logic word_clk;

  assign write_enable = position_select & word_select;

  efpga_clock_gate u_cfggate (
    .clk(cfgclk),
    .enable(write_enable),
    .test_enable(1'b0),
    .gated_clk(word_clk)
  );

  // latch names carry the frame bit that they hold
  for (genvar b = FIRST; b < FIRST + WIDTH; b++) begin : g_bit
    efpga_cfg_latch u_cfglat (
      .clk(word_clk),
      .d(data[b-FIRST]),
      .q(bits[b-FIRST])
    );
  end

endmodule
