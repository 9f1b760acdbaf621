`timescale 1ns / 1ps

`ifndef EFPGA_TOP
`define EFPGA_TOP efpga_top
`endif

module efpga_tb;
  import efpga_model_pkg::*;

  logic fclk = 0;
  logic cfgclk = 0;
  logic fclk_rst_n = 0;
  logic cfgclk_rst_n = 0;
  logic [95:0] fio_in = '0;
  wire [95:0] fio_out;
  logic [31:0] cfg_data = '0;
  logic cfg_valid = 0;
  wire cfg_ready;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  `EFPGA_TOP dut (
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

  // clocks
  real fclk_period = 1.111;
  real cfg_period = 2.0;
  longint fclk_cycle = 0;
  longint cfg_cycle = 0;

  // A test moves the phase of fclk against cfgclk by stretching one low phase of fclk. Only
  // longer cycles are made, so no path gets less time than at the rated period.
  real fclk_stretch = 0.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      fclk_period = period;
    #0.317;
    forever begin
      fclk = 1;
      #(fclk_period / 2.0);
      fclk = 0;
      #(fclk_period / 2.0 + fclk_stretch);
      fclk_stretch = 0.0;
    end
  end

  initial begin
    forever begin
      cfgclk = 1;
      #(cfg_period / 2.0);
      cfgclk = 0;
      #(cfg_period / 2.0);
    end
  end

  always @(posedge fclk)
    fclk_cycle <= fclk_cycle + 1;

  always @(posedge cfgclk)
    cfg_cycle <= cfg_cycle + 1;

  // bookkeeping
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns cfg %0d fclk %0d: %s", $realtime, cfg_cycle, fclk_cycle, message);
  endfunction

  `include "efpga_tb_tracker.svh"
  `include "efpga_tb_ports.svh"
  `include "efpga_tb_tests.svh"

  // watchdog, with room for the pattern loads of the coded runs
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "coded": #35000;
      "stops", "powerup", "restarts": #120000;
      default: #10000;
    endcase
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("run %s seed %0d, fclk %0.3f ns, cfgclk %0.3f ns, %0d x %0d tiles, revision %0d", test_name, seed,
             fclk_period, cfg_period, TILE_COLS, TILE_ROWS, REVISION);
    if (TILES != 8 && !HAS_LOCK)
      fail("the 4 x 4 has the configuration lock, revision 2");
    power_up();
    case (test_name)
      "workload": test_workload();
      "coded": test_coded();
      "user": test_user();
      "regport": begin
        test_regport();
        if (HAS_LOCK)
          test_lock();
      end
      "errors": test_errors();
      "resets": test_resets();
      "handshake": test_handshake();
      "stops": test_stop_resets();
      "powerup": test_power_resets();
      "restarts": test_restart_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4)
      @(negedge cfgclk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
