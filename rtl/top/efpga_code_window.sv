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

  logic [95:0] window;
  logic [6:0]  fill;

  logic [3:0]  ones;
  logic [1:0]  pattern;
  logic [5:0]  length;
  logic [95:0] incoming;
  logic [95:0] merged;
  logic [95:0] shifted;
  logic [6:0]  filled;

  // leading ones of the head, 15 when the prefix is too long
  always_comb begin
    ones = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (!window[95-i]) begin
        ones = 4'(i);
      end
    end
  end

  // head codeword, bits past the fill are always 0
  assign head_literal = ~window[95];
  assign head_run = (ones >= 4'd4) && (ones <= 4'd14);
  assign head_bad = (ones == 4'd15) || ((ones != 4'd0) && (ones <= 4'd3) && (fill > 7'(ones)));
  assign length = head_literal ? 6'd33 : 6'(ones) + 6'd3;
  assign head_complete = fill >= 7'(length);
  assign pattern = window[7'd93 - 7'(ones) +: 2];
  assign head_word = head_literal ? window[94:63] : {16{pattern}};
  assign head_exponent = ones - 4'd4;
  assign deep = fill >= 7'd33;

  // room and the append position depend on the fill alone, so the stream handshake never
  // waits for the parse. The head is shifted out after the word is merged in, and advance
  // only picks the shifted copy at the end.
  assign room = fill <= 7'd64;
  assign incoming = {word_in, 64'd0} >> fill;
  assign merged = append ? (window | incoming) : window;
  assign shifted = merged << length;
  assign filled = fill + (append ? 7'd32 : 7'd0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      window <= 96'd0;
      fill <= 7'd0;
    end else if (advance) begin
      window <= shifted;
      fill <= filled - 7'(length);
    end else begin
      window <= merged;
      fill <= filled;
    end
  end

endmodule
