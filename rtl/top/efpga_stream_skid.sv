module efpga_stream_skid (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        hold,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic [31:0] spare_data;
  logic        spare_valid;
  logic        ready;
  logic        take_in;
  logic        move_out;
  logic        spare_valid_next;

  assign take_in = in_valid & in_ready;
  assign move_out = ~out_valid | out_ready;

  always_comb begin
    if (move_out) begin
      spare_valid_next = 1'b0;
    end else begin
      spare_valid_next = spare_valid | take_in;
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else if (move_out) begin
      out_valid <= spare_valid | take_in;
    end
  end

  always_ff @(posedge clk) begin
    if (move_out) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare stage, filled when the output stage is held
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_in && !move_out) begin
      spare_data <= in_data;
    end
  end

  // ready is a flop, so that it never depends on in_valid in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= ~spare_valid_next | flush;
    end
  end

  // the flop resets to 1 so that a word can be taken in the first cycle after the reset,
  // and the gate holds ready at 0 in every reset cycle and while the configuration is locked
  assign in_ready = ready & ~rst & ~hold;

endmodule
