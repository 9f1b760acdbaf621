module efpga_wrapper (
  input  [95:0] fio_in,
  output [95:0] fio_out,
  input  [31:0] cfg_data,
  input         cfg_valid,
  output        cfg_ready,
  input         reg_req,
  input         reg_we,
  input  [9:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         fclk,
  input         cfgclk,
  input         fclk_rst_n,
  input         cfgclk_rst_n,
  input         scan_en,
  input         scan_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  efpga_top u_macro (
    .fio_in(fio_in),
    .fio_out(fio_out),
    .cfg_data(cfg_data),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .fclk(fclk),
    .cfgclk(cfgclk),
    .fclk_rst_n(fclk_rst_n),
    .cfgclk_rst_n(cfgclk_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
