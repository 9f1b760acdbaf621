`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  // the power-up reset: both resets held together for 32 cfgclk cycles (specification, section Resets)
  localparam int POWER_UP_CYCLES = 32;

  logic [95:0] fio_in;
  logic [95:0] fio_out;
  logic [31:0] cfg_data;
  logic cfg_valid;
  logic cfg_ready;
  logic reg_req;
  logic reg_we;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic fclk;
  logic cfgclk;
  logic fclk_rst_n;
  logic cfgclk_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  `DUT dut (.*);

  // clocks
  initial begin
    fclk = 1'b0;
    forever #0.5555 fclk = ~fclk;
  end

  initial begin
    cfgclk = 1'b0;
    forever #1.0 cfgclk = ~cfgclk;
  end

  // fabric inputs change every fclk cycle
  always @(negedge fclk)
    fio_in <= {$urandom, $urandom, $urandom};

  // both resets at the power-up length, counted in rising cfgclk edges that sample them low
  logic fclk_reset_done = 1'b0;
  logic cfgclk_reset_done = 1'b0;

  initial begin
    fclk_rst_n = 1'b0;
    repeat (POWER_UP_CYCLES) @(posedge cfgclk);
    @(negedge fclk);
    fclk_rst_n = 1'b1;
    fclk_reset_done = 1'b1;
  end

  initial begin
    cfgclk_rst_n = 1'b0;
    repeat (POWER_UP_CYCLES) @(posedge cfgclk);
    @(negedge cfgclk);
    cfgclk_rst_n = 1'b1;
    cfgclk_reset_done = 1'b1;
  end

  // unknown outputs, sampled in the middle of each cycle of their clock
  wire checking = fclk_reset_done & cfgclk_reset_done;
  int fclk_samples = 0;
  int cfgclk_samples = 0;
  int unknown_fio_out = 0;
  int unknown_scan_out = 0;
  int unknown_cfg_ready = 0;
  int unknown_reg_ack = 0;
  int unknown_reg_rdata = 0;

  task automatic note(input string port, input logic [95:0] value, inout int count);
    if (count == 0)
      $display("unknown %s at %0t ps: %h", port, $time, value);
    count++;
  endtask

  always @(negedge fclk)
    if (checking) begin
      fclk_samples++;
      if ($isunknown(fio_out))
        note("fio_out", fio_out, unknown_fio_out);
      if ($isunknown(scan_out))
        note("scan_out", 96'(scan_out), unknown_scan_out);
    end

  always @(negedge cfgclk)
    if (checking) begin
      cfgclk_samples++;
      if ($isunknown(cfg_ready))
        note("cfg_ready", 96'(cfg_ready), unknown_cfg_ready);
      if ($isunknown(reg_ack))
        note("reg_ack", 96'(reg_ack), unknown_reg_ack);
      if ($isunknown(reg_rdata))
        note("reg_rdata", 96'(reg_rdata), unknown_reg_rdata);
      if ($isunknown(scan_out))
        note("scan_out", 96'(scan_out), unknown_scan_out);
    end

  // internal registers named to the check
  `include "registers.svh"

  // register read, holding the request until it is acknowledged
  task automatic read_register(input logic [9:0] address);
    int wait_cycles;
    @(negedge cfgclk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    wait_cycles = 0;
    do begin
      @(negedge cfgclk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 16);
    if (reg_ack !== 1'b1)
      $display("error: no acknowledge for address %h", address);
    else
      $display("read %h %h", address, reg_rdata);
    reg_req = 1'b0;
  endtask

  initial begin
    cfg_data = '0;
    cfg_valid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fio_in = '0;

    @(negedge fclk);
    $display("start fio_out %h cfg_ready %b reg_ack %b reg_rdata %h", fio_out, cfg_ready, reg_ack, reg_rdata);
    wait (checking);
    $display("resets released at %0t ps", $time);
    repeat (IDLE_CYCLES) @(negedge cfgclk);
    for (int address = 0; address <= 9; address++)
      read_register(10'(address));
    repeat (TAIL_CYCLES) @(negedge cfgclk);

    $display("port fio_out 96 %0d %0d", fclk_samples, unknown_fio_out);
    $display("port scan_out 4 %0d %0d", fclk_samples + cfgclk_samples, unknown_scan_out);
    $display("port cfg_ready 1 %0d %0d", cfgclk_samples, unknown_cfg_ready);
    $display("port reg_ack 1 %0d %0d", cfgclk_samples, unknown_reg_ack);
    $display("port reg_rdata 32 %0d %0d", cfgclk_samples, unknown_reg_rdata);
    report_registers();
    $display("done");
    $finish;
  end

  // watchdog
  initial begin
    #5000;
    $display("error: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
