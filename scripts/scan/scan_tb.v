`timescale 1ns/1ps

module scan_tb;

`ifdef TOP
  localparam CHAINS = 4;
`else
  localparam CHAINS = 1;
`endif
  localparam MAX_CYCLES = 65536;

  reg fclk = 1'b0;
  reg cfgclk = 1'b0;
  reg running = 1'b1;
  reg scan_en = 1'b1;
  reg [95:0] fio_in = 96'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  reg [8*512-1:0] pattern_file;
  integer cycles;
  integer k;

  reg [CHAINS-1:0] capture_bits [0:MAX_CYCLES-1];
  reg [95:0] fio_values [0:15];
  reg [8*512-1:0] capture_file;
  reg [8*512-1:0] fio_file;
  integer tests;
  integer load;
  integer test;

  // shift mode: scan_mode and scan_en held, every functional input at 0
`ifdef TOP
  efpga_top dut (
    .fio_in(fio_in),
    .fio_out(),
    .cfg_data(32'b0),
    .cfg_valid(1'b0),
    .cfg_ready(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(10'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .fclk(fclk),
    .cfgclk(cfgclk),
    .fclk_rst_n(1'b1),
    .cfgclk_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  efpga_tile dut (
    .fclk(fclk),
    .cfgclk(cfgclk),
    .frst(1'b0),
    .crst(1'b0),
    .fphase(1'b0),
    .chan_n_in(40'b0),
    .chan_n_out(),
    .chan_s_in(40'b0),
    .chan_s_out(),
    .chan_e_in(40'b0),
    .chan_e_out(),
    .chan_w_in(40'b0),
    .chan_w_out(),
    .frame_data(32'b0),
    .frame_addr(8'b0),
    .frame_we(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // both clocks at the shift period, in phase
  always #5 if (running) fclk = ~fclk;
  always #5 if (running) cfgclk = ~cfgclk;

  task fclk_cycle;
    begin
      #5 fclk = 1'b1;
      #5 fclk = 1'b0;
    end
  endtask

  // sample at the falling edge, then present the next bit
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $display("error: +cycles and +pattern are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("error: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (k = 0; k < cycles; k = k + 1) begin
      @(negedge cfgclk);
      $display("sample %0d %b", k, scan_out);
      scan_in = pattern[k];
    end

    // capture tests on fclk alone: load, one edge with scan_en low, unload
    if ($value$plusargs("capture=%s", capture_file)) begin
      if (!$value$plusargs("fio=%s", fio_file) || !$value$plusargs("tests=%d", tests)
          || !$value$plusargs("load=%d", load)) begin
        $display("error: +capture needs +fio, +tests and +load");
        $finish;
      end
      if (tests * load > MAX_CYCLES || tests > 16) begin
        $display("error: %0d capture tests of %0d cycles are too many", tests, load);
        $finish;
      end
      running = 1'b0;
      $readmemb(capture_file, capture_bits, 0, tests * load - 1);
      $readmemb(fio_file, fio_values, 0, tests - 1);
      for (test = 0; test < tests; test = test + 1) begin
        fio_in = 96'b0;
        for (k = 0; k < load; k = k + 1) begin
          scan_in = capture_bits[test * load + k];
          fclk_cycle;
        end
        scan_en = 1'b0;
        fio_in = fio_values[test];
        fclk_cycle;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};
        #1;
        for (k = 0; k < load; k = k + 1) begin
          $display("capture %0d %0d %b", test, k, scan_out);
          fclk_cycle;
        end
      end
    end
    $display("done %0d", cycles);
    $finish;
  end

endmodule
