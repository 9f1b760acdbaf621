module efpga_code_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        append,
  input  logic [31:0] word_in,
  input  logic        advance,
  output logic        room,

  output logic        deep,
  output logic        head_literal,
  output logic        head_run,
  output logic        head_bad,
  output logic        head_complete,
  output logic [31:0] head_word,
  output logic [3:0]  head_exponent
);

  logic [63:0] window;
  logic [6:0]  fill;

  logic [3:0]  ones;
  logic [1:0]  pattern;
  logic [5:0]  length;
  logic [5:0]  consumed;
  logic [6:0]  fill_after;
  logic [63:0] kept;
  logic [63:0] incoming;

  // leading ones of the head, 15 when the prefix is too long
  always_comb begin
    ones = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (!window[63-i]) begin
        ones = 4'(i);
      end
    end
  end

  // head codeword; bits past the fill are always 0
  assign head_literal = ~window[63];
  assign head_run = (ones >= 4'd4) && (ones <= 4'd14);
  assign head_bad = (ones == 4'd15) || ((ones != 4'd0) && (ones <= 4'd3) && (fill > 7'(ones)));
  assign length = head_literal ? 6'd33 : 6'(ones) + 6'd3;
  assign head_complete = fill >= 7'(length);
  assign pattern = window[6'd61 - 6'(ones) +: 2];
  assign head_word = head_literal ? window[62:31] : {16{pattern}};
  assign head_exponent = ones - 4'd4;
  assign deep = fill >= 7'd33;

  // shift out the head and append below the remaining bits
  assign consumed = advance ? length : 6'd0;
  assign fill_after = fill - 7'(consumed);
  assign room = fill_after <= 7'd32;
  assign kept = window << consumed;
  assign incoming = {word_in, 32'd0} >> fill_after;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      window <= 64'd0;
      fill <= 7'd0;
    end else if (append) begin
      window <= kept | incoming;
      fill <= fill_after + 7'd32;
    end else begin
      window <= kept;
      fill <= fill_after;
    end
  end

endmodule
