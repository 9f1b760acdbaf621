module efpga_fabric_io
  import efpga_pkg::*;
(
  input  logic                 fclk,
  input  logic                 rst,
  input  logic                 out_enable,

  input  logic [FABRIC_IO-1:0] fio_in,
  output logic [FABRIC_IO-1:0] fabric_in,

  input  logic [FABRIC_IO-1:0] fabric_out,
  output logic [FABRIC_IO-1:0] fio_out
);

  always_ff @(posedge fclk) begin
    if (rst) begin
      fabric_in <= '0;
    end else begin
      fabric_in <= fio_in;
    end
  end

  // outputs keep their last value while the fabric clock is stopped
  always_ff @(posedge fclk) begin
    if (rst) begin
      fio_out <= '0;
    end else if (out_enable) begin
      fio_out <= fabric_out;
    end
  end

endmodule
