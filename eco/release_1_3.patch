--- a/rtl/common/efpga_pkg.sv
+++ b/rtl/common/efpga_pkg.sv
@@ -77,7 +77,7 @@
   localparam logic [9:0] REG_LOAD_CYCLES = 10'h006;
   localparam logic [9:0] REG_FRAME_INDEX = 10'h007;
   localparam logic [9:0] REG_FRAME_DATA = 10'h008;
-  localparam logic [31:0] ID_VALUE = {16'h4546, 4'h0, 4'(CLUSTERS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h4546, 4'h0, 4'(CLUSTERS), 8'h02};
 
   // fabric reset length in fclk edges
   localparam int FABRIC_RESET_EDGES = 4;
--- a/rtl/top/efpga_loader.sv
+++ b/rtl/top/efpga_loader.sv
@@ -12,6 +12,7 @@
   input  logic                       clear,
   input  logic                       start,
   input  logic                       refuse,
+  input  logic                       lock,
   input  logic                       stopped,
   output logic                       restart,
 
@@ -114,6 +115,7 @@
     .clk(clk),
     .rst(rst),
     .flush(clear_ok | set_error),
+    .hold(lock),
     .in_data(cfg_data),
     .in_valid(cfg_valid),
     .in_ready(cfg_ready),
--- a/rtl/top/efpga_regport.sv
+++ b/rtl/top/efpga_regport.sv
@@ -26,6 +26,7 @@
   output logic                       clear,
   output logic                       start,
   output logic                       refuse,
+  output logic                       lock,
 
   output logic                       single_valid,
   output logic [WORD_BITS-1:0]       single_data,
@@ -40,6 +41,7 @@
   logic                        control_write;
   logic                        frame_write;
   logic                        frame_allowed;
+  logic                        lock_set;
   logic [FRAME_INDEX_BITS-1:0] frame_index;
   logic [31:0]                 read_value;
 
@@ -62,6 +64,17 @@
     end
   end
 
+  // configuration lock, set only between loads and cleared only by the cfgclk reset
+  assign lock_set = control_write & reg_wdata[4] & ~loading;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lock <= 1'b0;
+    end else if (lock_set) begin
+      lock <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       frame_index <= '0;
@@ -74,7 +87,8 @@
   assign frame_allowed = ~loading
                          & (error == ERR_NONE)
                          & (frame_index < FRAME_INDEX_BITS'(TOTAL_FRAMES))
-                         & stopped;
+                         & stopped
+                         & ~lock;
   assign refuse = frame_write & ~frame_allowed;
 
   efpga_frame_locate u_locate (
@@ -102,7 +116,7 @@
   always_comb begin
     case (reg_addr)
       REG_ID: read_value = ID_VALUE;
-      REG_CONTROL: read_value = {31'd0, run};
+      REG_CONTROL: read_value = {27'd0, lock, 3'd0, run};
       REG_STATUS: read_value = {26'd0, stopped, draining, error != ERR_NONE, running, valid, loading};
       REG_ERROR: read_value = {28'd0, error};
       REG_LOAD_WORDS: read_value = {11'd0, load_words};
--- a/rtl/top/efpga_stream_skid.sv
+++ b/rtl/top/efpga_stream_skid.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        flush,
+  input  logic        hold,
 
   input  logic [31:0] in_data,
   input  logic        in_valid,
@@ -70,7 +71,7 @@
   end
 
   // the flop resets to 1 so that a word can be taken in the first cycle after the reset,
-  // and the gate holds ready at 0 in every reset cycle
-  assign in_ready = ready & ~rst;
+  // and the gate holds ready at 0 in every reset cycle and while the configuration is locked
+  assign in_ready = ready & ~rst & ~hold;
 
 endmodule
--- a/rtl/top/efpga_top.sv
+++ b/rtl/top/efpga_top.sv
@@ -40,6 +40,7 @@
   logic clear;
   logic start;
   logic refuse;
+  logic lock;
   logic restart;
   logic loading;
   logic valid;
@@ -106,6 +107,7 @@
     .clear(clear),
     .start(start),
     .refuse(refuse),
+    .lock(lock),
     .stopped(stopped),
     .restart(restart),
     .single_valid(single_valid),
@@ -147,6 +149,7 @@
     .clear(clear),
     .start(start),
     .refuse(refuse),
+    .lock(lock),
     .single_valid(single_valid),
     .single_data(single_data),
     .single_tile(single_tile),
--- a/model/efpga_model_pkg.sv
+++ b/model/efpga_model_pkg.sv
@@ -58,11 +58,13 @@
   localparam logic [9:0] REG_LOAD_CYCLES = 10'h006;
   localparam logic [9:0] REG_FRAME_INDEX = 10'h007;
   localparam logic [9:0] REG_FRAME_DATA = 10'h008;
-  localparam logic [31:0] ID_VALUE = {16'h4546, 4'h0, 4'(CLUSTERS), 8'h01};
+  localparam logic [7:0] METAL_REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE = {16'h4546, 4'h0, 4'(CLUSTERS), METAL_REVISION};
   localparam int CONTROL_RUN = 0;
   localparam int CONTROL_ABORT = 1;
   localparam int CONTROL_CLEAR = 2;
   localparam int CONTROL_START = 3;
+  localparam int CONTROL_LOCK = 4;
   localparam int STATUS_LOADING = 0;
   localparam int STATUS_VALID = 1;
   localparam int STATUS_RUNNING = 2;
@@ -1135,6 +1137,63 @@
     endfunction
   endclass
 
+  // register-side state that CONTROL commands and single-frame writes change. Every command is
+  // judged on the state before the accepting edge, with LOADING from the loader and STOPPED from
+  // the run control given by the caller.
+  class efpga_control;
+    bit run;
+    bit lock;
+    int error;
+    int frame_index;
+    bit start_taken;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      run = 1;
+      lock = 0;
+      error = ERR_NONE;
+      frame_index = 0;
+      start_taken = 0;
+    endfunction
+
+    function void write_control(bit [31:0] data, bit loading);
+      bit failed;
+      failed = error != ERR_NONE;
+      start_taken = data[CONTROL_START] && !loading && !failed;
+      if (data[CONTROL_ABORT] && loading && !failed)
+        error = ERR_ABORTED;
+      if (data[CONTROL_CLEAR] && !loading)
+        error = ERR_NONE;
+      if (data[CONTROL_LOCK] && !loading)
+        lock = 1;
+      run = data[CONTROL_RUN];
+    endfunction
+
+    function void write_index(bit [31:0] data);
+      frame_index = data[11:0];
+    endfunction
+
+    // returns 1 when the frame is written
+    function bit write_frame(bit loading, bit stopped);
+      bit allowed;
+      allowed = !loading && error == ERR_NONE && stopped && !lock && frame_index < TOTAL_FRAMES;
+      if (!allowed && error == ERR_NONE)
+        error = ERR_REFUSED;
+      return allowed;
+    endfunction
+
+    function bit [31:0] control_value();
+      bit [31:0] value;
+      value = '0;
+      value[CONTROL_RUN] = run;
+      value[CONTROL_LOCK] = lock;
+      return value;
+    endfunction
+  endclass
+
   // what a stream does to the latch image
   class efpga_decoder;
     int error;
--- a/tb/efpga_model_tb.sv
+++ b/tb/efpga_model_tb.sv
@@ -164,6 +164,54 @@
     expect_equal("literal cut", decoder.error, ERR_SHORT);
   endtask
 
+  // register-side rules of the configuration lock, and its meetings with the other commands
+  task automatic control_cases();
+    efpga_control control;
+    control = new();
+    expect_equal("ID", ID_VALUE, (CLUSTERS == 3) ? 32'h4546_0302 : (CLUSTERS == 5) ? 32'h4546_0502 : 32'h4546_0402);
+    expect_equal("CONTROL reset", control.control_value(), 32'h1);
+
+    control.write_control(32'h11, 1);
+    expect_equal("LOCK during a load", control.lock, 0);
+    control.write_control(32'h13, 1);
+    expect_equal("LOCK with ABORT during a load", control.lock, 0);
+    expect_equal("ABORT during a load", control.error, ERR_ABORTED);
+    control.write_control(32'h15, 0);
+    expect_equal("LOCK with CLEAR", control.lock, 1);
+    expect_equal("CLEAR with LOCK", control.error, ERR_NONE);
+    expect_equal("CONTROL locked", control.control_value(), 32'h11);
+
+    control.write_control(32'h0, 0);
+    expect_equal("write of 0 keeps LOCK", control.control_value(), 32'h10);
+    control.write_control(32'hE, 0);
+    expect_equal("commands keep LOCK", control.lock, 1);
+    expect_equal("START while locked", control.start_taken, 1);
+    expect_equal("ABORT with no load", control.error, ERR_NONE);
+
+    control.write_index(32'h5);
+    expect_equal("FRAME_DATA while locked", control.write_frame(0, 1), 0);
+    expect_equal("REFUSED while locked", control.error, ERR_REFUSED);
+    control.write_control(32'h4, 0);
+    control.reset();
+    expect_equal("reset clears LOCK", control.control_value(), 32'h1);
+    control.write_index(32'h5);
+    expect_equal("FRAME_DATA unlocked", control.write_frame(0, 1), 1);
+    control.write_control(32'h1B, 0);
+    expect_equal("LOCK with START and ABORT", control.lock, 1);
+    expect_equal("START with LOCK", control.start_taken, 1);
+    expect_equal("ABORT ignored with LOCK", control.error, ERR_NONE);
+
+    // the first error stands through a refused write
+    control.reset();
+    control.write_control(32'h3, 1);
+    control.write_control(32'h11, 0);
+    expect_equal("FRAME_DATA while locked with ABORTED", control.write_frame(0, 1), 0);
+    expect_equal("ABORTED kept", control.error, ERR_ABORTED);
+    control.write_control(32'h1D, 0);
+    expect_equal("CLEAR with START while ERROR is set", control.error, ERR_NONE);
+    expect_equal("START ignored with CLEAR", control.start_taken, 0);
+  endtask
+
   task automatic fabric_checks(efpga_random random);
     efpga_config image;
     efpga_state state;
@@ -229,6 +277,7 @@
     for (int trial = 0; trial < 20; trial++)
       round_trip(random, trial);
     error_cases();
+    control_cases();
     fabric_checks(random);
     if (failures == 0)
       $display("MODEL PASS");
--- a/tb/efpga_tb.sv
+++ b/tb/efpga_tb.sv
@@ -114,7 +114,10 @@
       "workload": test_workload();
       "coded": test_coded();
       "user": test_user();
-      "regport": test_regport();
+      "regport": begin
+        test_regport();
+        test_lock();
+      end
       "errors": test_errors();
       "resets": test_resets();
       "handshake": test_handshake();
--- a/tb/efpga_tb_ports.svh
+++ b/tb/efpga_tb_ports.svh
@@ -41,6 +41,17 @@
   // outputs are judged only once the power-up reset has acted
   bit monitor_on = 0;
 
+  // The lock test follows every accepted register write in the model from its accepting edge.
+  // It states LOADING and STOPPED in the cycle before each write, which the model cannot see.
+  efpga_control control = new();
+  bit control_tracking = 0;
+  bit load_running = 0;
+  bit fabric_stopped = 0;
+
+  function automatic bit lock_expected();
+    return control_tracking && control.lock;
+  endfunction
+
   always @(posedge cfgclk) begin
     if (monitor_on) begin
       if (!reg_ack && reg_rdata !== 32'h0)
@@ -56,10 +67,26 @@
       end else if (reg_ack && !ack_wanted) begin
         fail("reg_ack without a request");
       end
-      if (draining_expected && cfg_working() && cfg_ready !== 1'b1)
+      if (draining_expected && !lock_expected() && cfg_working() && cfg_ready !== 1'b1)
         fail("cfg_ready low while stream words are dropped");
+      if (lock_expected() && cfg_ready !== 1'b0)
+        fail("cfg_ready high while LOCK is 1");
     end
     ack_wanted = reg_req && !reg_ack && !cfg_in_reset();
+
+    // LOCK is 0 from the second edge after the port first samples the reset low
+    if (control_tracking) begin
+      if (cfg_in_reset()) begin
+        control.reset();
+      end else if (ack_wanted && reg_we) begin
+        case (reg_addr)
+          REG_CONTROL: control.write_control(reg_wdata, load_running);
+          REG_FRAME_INDEX: control.write_index(reg_wdata);
+          REG_FRAME_DATA: void'(control.write_frame(load_running, fabric_stopped));
+          default: ;
+        endcase
+      end
+    end
   end
 
   // one transfer; keep leaves reg_req high for a back-to-back transfer
--- a/tb/efpga_tb_tests.svh
+++ b/tb/efpga_tb_tests.svh
@@ -19,8 +19,8 @@
     run_bit = 1;
   endtask
 
-  task automatic write_control(bit run, bit abort = 0, bit clear = 0, bit start = 0);
-    reg_write(REG_CONTROL, {28'b0, start, clear, abort, run});
+  task automatic write_control(bit run, bit abort = 0, bit clear = 0, bit start = 0, bit lock = 0);
+    reg_write(REG_CONTROL, {27'b0, lock, start, clear, abort, run});
     run_bit = run;
   endtask
 
@@ -147,13 +147,13 @@
     allow_start = 0;
   endtask
 
-  task automatic start_command(string what);
+  task automatic start_command(string what, bit abort = 0, bit lock = 0);
     longint seen;
     int mark;
     mark = open_window();
     allow_stop = 1;
     allow_start = run_bit;
-    write_control(run_bit, 0, 0, 1);
+    write_control(run_bit, abort, 0, 1, lock);
     wait_cfg(30);
     if (run_bit) begin
       wait_status(32'h0000_0026, 32'h6, 300, {what, ": start"}, seen);
@@ -285,20 +285,24 @@
     check_tracking(what);
   endtask
 
-  // A single-frame write while an error stands must leave the frame alone. The frame chosen
-  // holds the tables of a pair whose register drives a fabric output, so a write shows there.
-  task automatic refused_write_check();
+  // the tables of a pair whose register drives a fabric output, so that a write shows there
+  function automatic int output_table_frame();
     int site;
-    int index;
     int select;
-    index = -1;
-    for (int x = 0; x < FABRIC_COLS && index < 0; x++)
-      for (int i = 0; i < IO_PER_COL && index < 0; i++) begin
+    for (int x = 0; x < FABRIC_COLS; x++)
+      for (int i = 0; i < IO_PER_COL; i++) begin
         site = site_of(x, 0);
         select = latest.sb_select[site][SOUTH * TRACKS + i];
         if (select >= 4)
-          index = site_first_frame(site) + 2 * ((4 * (i % 4) + select - 4) / 2);
+          return site_first_frame(site) + 2 * ((4 * (i % 4) + select - 4) / 2);
       end
+    return -1;
+  endfunction
+
+  // A single-frame write while an error stands must leave the frame alone
+  task automatic refused_write_check();
+    int index;
+    index = output_table_frame();
     if (index < 0) begin
       fail("no register drives a fabric output in the test pattern");
       return;
@@ -536,7 +540,7 @@
     expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'hABC, "FRAME_INDEX value");
     write_control(0, 1, 0, 0);
     expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL RUN cleared");
-    reg_write(REG_CONTROL, 32'hFFFF_FFF1);
+    reg_write(REG_CONTROL, 32'hFFFF_FFE1);
     run_bit = 1;
     expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL RUN set, commands read 0");
     expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ABORT and START with no load");
@@ -648,6 +652,319 @@
     check_tracking("regport");
   endtask
 
+  // configuration lock
+
+  function automatic bit [31:0] id_of_release();
+    case (CLUSTERS)
+      3: return 32'h4546_0302;
+      5: return 32'h4546_0502;
+      default: return 32'h4546_0402;
+    endcase
+  endfunction
+
+  task automatic expect_control(string what);
+    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, control.control_value(), {what, ": CONTROL"});
+    expect_error_code(control.error, what);
+  endtask
+
+  // words offered for many cycles, from words[first] on, of which none may be taken
+  task automatic offer_held(ref bit [31:0] words[$], input int first, input int cycles, input string what);
+    int taken;
+    taken = 0;
+    for (int n = 0; n < cycles; n++) begin
+      @(negedge cfgclk);
+      cfg_valid = 1;
+      cfg_data = words[(first + taken) % words.size()];
+      @(posedge cfgclk);
+      if (cfg_ready !== 1'b0)
+        taken++;
+    end
+    @(negedge cfgclk);
+    cfg_valid = 0;
+    cfg_data = '0;
+    if (taken != 0)
+      fail($sformatf("%s: %0d of %0d offered words taken while LOCK is 1", what, taken, cycles));
+  endtask
+
+  // the write of LOCK is accepted at the edge that takes words[count - 1], the earlier words one
+  // a cycle before it
+  task automatic lock_on_word(ref bit [31:0] words[$], input int count, input int held, input string what);
+    for (int n = 0; n < count; n++) begin
+      @(negedge cfgclk);
+      cfg_valid = 1;
+      cfg_data = words[n];
+      if (n == count - 1) begin
+        reg_req = 1;
+        reg_we = 1;
+        reg_addr = REG_CONTROL;
+        reg_wdata = 32'(1 << CONTROL_LOCK) | 32'(run_bit);
+      end
+      @(posedge cfgclk);
+      if (cfg_ready !== 1'b1)
+        fail($sformatf("%s: word %0d not taken", what, n));
+    end
+    @(negedge cfgclk);
+    if (reg_ack !== 1'b1)
+      fail($sformatf("%s: the write of LOCK was not accepted at the edge of word %0d", what, count - 1));
+    reg_req = 0;
+    cfg_data = words[count];
+    offer_held(words, count, held, what);
+  endtask
+
+  // a write of LOCK and a stream word, both presented during the reset, meet at its first edge out
+  task automatic first_cycle_lock(ref bit [31:0] words[$], input string what);
+    @(negedge cfgclk);
+    cfgclk_rst_n = 0;
+    wait_cfg(2);
+    reg_req = 1;
+    reg_we = 1;
+    reg_addr = REG_CONTROL;
+    reg_wdata = 32'(1 << CONTROL_LOCK) | 32'h1;
+    cfg_valid = 1;
+    cfg_data = words[0];
+    wait_cfg(2);
+    cfgclk_rst_n = 1;
+    @(posedge cfgclk);
+    @(posedge cfgclk);
+    if (cfg_ready !== 1'b0 || reg_ack !== 1'b0)
+      fail($sformatf("%s: cfg_ready %b reg_ack %b in the last cycle of reset", what, cfg_ready, reg_ack));
+    @(posedge cfgclk);
+    if (cfg_ready !== 1'b1)
+      fail($sformatf("%s: H0 not taken at the first edge out of reset", what));
+    @(negedge cfgclk);
+    if (reg_ack !== 1'b1)
+      fail($sformatf("%s: the write of LOCK was not accepted at the first edge out of reset", what));
+    reg_req = 0;
+    cfg_data = words[1];
+    run_bit = 1;
+    offer_held(words, 1, 30, what);
+  endtask
+
+  // a cfgclk reset that ends the lock, with the fabric stopped afterwards
+  task automatic unlock_reset(string what);
+    int mark;
+    mark = open_window();
+    allow_stop = 1;
+    cfg_reset();
+    after_cfg_reset(what);
+    require_stopped(mark, what);
+    allow_stop = 0;
+    fabric_stopped = 1;
+  endtask
+
+  task automatic test_lock();
+    efpga_config virus;
+    efpga_config changed;
+    bit [31:0] stream[$];
+    longint cycles;
+    logic [31:0] data;
+    int index;
+
+    control_tracking = 1;
+    control.reset();
+    control.run = run_bit;
+    reg_write(REG_FRAME_INDEX, 0);
+    expect_control("lock test start");
+    expect_reg(REG_ID, 32'hFFFF_FFFF, id_of_release(), "ID of release 1.3");
+
+    // the power virus in tile 0, so that a changed table frame shows at a fabric output
+    virus = new();
+    virus.power_virus();
+    void'(efpga_bitstream::make_stream(virus, 0, 4 * WORDS, 0, stream));
+    load_stream(stream, "lock base", 0, 1, cycles);
+    run_fabric(30, 2);
+
+    // ignored during the header, with H0 taken and the rest of the stream held back
+    @(negedge cfgclk);
+    cfg_valid = 1;
+    cfg_data = stream[0];
+    @(posedge cfgclk);
+    if (cfg_ready !== 1'b1)
+      fail("H0 ahead of the write of LOCK not taken");
+    h0_edge = cfg_cycle + 1;
+    last_word_edge = h0_edge;
+    @(negedge cfgclk);
+    cfg_valid = 0;
+    load_running = 1;
+    write_control(1, 0, 0, 0, 1);
+    load_running = 0;
+    expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "LOCK written during the header");
+    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "LOCK ignored during the header");
+    stream_start_index = 1;
+    load_stream(stream, "load with LOCK in its header", 0, 1, cycles);
+
+    // ignored during a load, alone and with CLEAR and START
+    fork
+      load_stream(stream, "load with LOCK", 50, 1, cycles);
+      begin
+        wait_cfg(30);
+        load_running = 1;
+        write_control(1, 0, 0, 0, 1);
+        expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "LOCK written during the load");
+        expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "LOCK ignored during a load");
+        write_control(1, 0, 1, 1, 1);
+        expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "LOCK, CLEAR and START written during the load");
+        load_running = 0;
+      end
+    join
+    expect_control("after the load with LOCK");
+    run_fabric(30, 2);
+
+    // with ABORT during a load: ABORTED ends the load and LOCK is ignored, so the stream is drained
+    void'(open_window());
+    allow_stop = 1;
+    fork
+      send_timed(stream, 40);
+      begin
+        wait_cfg(60);
+        load_running = 1;
+        write_control(1, 1, 0, 0, 1);
+        load_running = 0;
+        draining_expected = 1;
+      end
+    join
+    draining_expected = 0;
+    expect_control("LOCK with ABORT during a load");
+    expect_reg(REG_STATUS, 32'h0000_0027, 32'h20, "LOCK with ABORT leaves VALID 0 and the fabric stopped");
+    require_stopped(epoch, "LOCK with ABORT");
+    allow_stop = 0;
+    reg_read(REG_LOAD_WORDS, data);
+    drain_check(ERR_ABORTED, data, "LOCK with ABORT");
+    write_control(1, 0, 1, 0);
+    expect_control("CLEAR after LOCK with ABORT");
+
+    // with START and ABORT and no load: START is performed, ABORT ignored, LOCK set
+    start_command("LOCK with START and ABORT", 1, 1);
+    expect_control("LOCK with START and ABORT");
+    offer_held(stream, 0, 150, "running fabric, locked");
+
+    // writes of 0, ABORT, CLEAR, START and the fclk reset leave it set
+    write_control(1);
+    expect_control("write of LOCK 0");
+    reg_write(REG_CONTROL, 32'hFFFF_FFE1);
+    expect_control("write of every bit but LOCK and the commands");
+    reg_write(REG_CONTROL, 32'hFFFF_FFF1);
+    expect_control("write of LOCK again with the unused bits");
+    write_control(1, 1, 0, 0);
+    expect_control("ABORT while locked");
+    write_control(1, 0, 1, 0);
+    expect_control("CLEAR while locked");
+    start_command("START while locked");
+    expect_control("START while locked");
+    run_fabric(40, 2);
+    fclk_reset_running("fclk reset while locked");
+    expect_control("fclk reset while locked");
+    offer_held(stream, 0, 30, "after the fclk reset, locked");
+
+    // RUN stops and resumes the locked fabric, and a single-frame write is refused
+    pause_fabric("pause while locked");
+    fabric_stopped = 1;
+    expect_control("pause while locked");
+    index = output_table_frame();
+    if (index < 0 || index >= 4 * WORDS)
+      fail($sformatf("no table frame of tile 0 drives a fabric output (%0d)", index));
+    reg_write(REG_FRAME_INDEX, 32'(index));
+    expect_reg(REG_FRAME_INDEX, 32'hFFFF_FFFF, 32'(index), "FRAME_INDEX written while locked");
+    expect_reg(REG_STATUS, 32'h0000_003F, 32'h22, "paused, locked fabric with no error");
+    reg_write(REG_FRAME_DATA, 32'hFFFF_FFFF);
+    expect_control("FRAME_DATA while locked");
+    expect_reg(REG_STATUS, 32'h0000_003F, 32'h3A, "STATUS after the refused write");
+    offer_held(stream, 0, 40, "locked with ERROR set");
+    reg_write(REG_FRAME_DATA, 32'h0);
+    expect_control("FRAME_DATA while locked with REFUSED");
+    write_control(0, 0, 1, 0);
+    expect_control("CLEAR while locked and paused");
+    resume_fabric("resume while locked");
+    fabric_stopped = 0;
+    expect_control("resume while locked");
+    run_fabric(60, 2);
+    check_tracking("refused write while locked");
+
+    // the cfgclk reset clears it: a write just before the lock is performed, the first one
+    // that the port can accept after it is refused
+    unlock_reset("cfgclk reset clears LOCK");
+    reg_write(REG_FRAME_INDEX, 32'(index));
+    reg_access(1, REG_FRAME_DATA, 32'h0, data, 1);
+    reg_access(1, REG_CONTROL, 32'(1 << CONTROL_LOCK) | 32'h1, data, 1);
+    reg_access(1, REG_FRAME_DATA, 32'hFFFF_FFFF, data);
+    expect_control("FRAME_DATA two edges after LOCK");
+    changed = latest.copy();
+    changed.set_frame(index, 32'h0);
+    changed.decode();
+    use_image(changed);
+    write_control(1, 0, 1, 0);
+    expect_control("CLEAR after the write behind LOCK");
+    start_command("START with the write before LOCK");
+    fabric_stopped = 0;
+    run_fabric(60, 2);
+    check_tracking("single-frame writes around LOCK");
+
+    // set at the edge that takes H0: the header waits, ABORT ends it and the fabric keeps running
+    unlock_reset("cfgclk reset before LOCK on H0");
+    start_command("START before LOCK on H0");
+    fabric_stopped = 0;
+    lock_on_word(stream, 1, 120, "LOCK on H0");
+    expect_control("LOCK on H0");
+    expect_reg(REG_STATUS, 32'h0000_003F, 32'h07, "header waits with the fabric running");
+    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h1, "LOCK on H0: words");
+    expect_reg(REG_LOAD_FRAMES, 32'hFFFF_FFFF, 32'h0, "LOCK on H0: frames");
+    load_running = 1;
+    write_control(1, 1, 0, 0);
+    load_running = 0;
+    expect_control("ABORT of the waiting header");
+    expect_reg(REG_STATUS, 32'h0000_0007, 32'h6, "ABORT of the header keeps VALID and the fabric");
+    reg_write(REG_FRAME_DATA, 32'h0);
+    expect_control("FRAME_DATA while locked with ABORTED");
+    offer_held(stream, 0, 30, "locked with ABORTED");
+    write_control(1, 0, 1, 0);
+    expect_control("CLEAR of ABORTED while locked");
+    offer_held(stream, 0, 30, "locked after CLEAR");
+    run_fabric(40, 2);
+    check_tracking("LOCK on H0");
+
+    // H1 taken at the LOCK edge, then the cfgclk reset with H0 offered ends the header with no error
+    unlock_reset("cfgclk reset before LOCK on H1");
+    start_command("START before LOCK on H1");
+    fabric_stopped = 0;
+    lock_on_word(stream, 2, 30, "LOCK on H1");
+    expect_control("LOCK on H1");
+    expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "header waits after LOCK on H1");
+    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h2, "LOCK on H1: words");
+    first_cycle_load(virus, "cfgclk reset while locked with words offered", 1);
+    expect_control("load after the reset of the lock");
+    run_fabric(40, 2);
+
+    // LOCK and H0 at the first edge out of the cfgclk reset
+    void'(open_window());
+    allow_stop = 1;
+    first_cycle_lock(stream, "LOCK at the first edge out of reset");
+    require_stopped(epoch, "LOCK at the first edge out of reset");
+    allow_stop = 0;
+    expect_control("LOCK at the first edge out of reset");
+    expect_reg(REG_STATUS, 32'h0000_0001, 32'h1, "header waits after LOCK out of reset");
+    expect_reg(REG_LOAD_WORDS, 32'hFFFF_FFFF, 32'h1, "LOCK out of reset: words");
+
+    // a refused single-frame write ends the waiting header like an ABORT
+    load_running = 1;
+    reg_write(REG_FRAME_DATA, 32'h0);
+    load_running = 0;
+    expect_control("FRAME_DATA during the waiting header");
+    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0, "REFUSED ends the waiting header");
+    offer_held(stream, 0, 30, "locked with REFUSED after the header");
+
+    // with CLEAR and START while ERROR is set: the error is cleared, START ignored, LOCK set
+    unlock_reset("cfgclk reset after LOCK out of reset");
+    single_write(TOTAL_FRAMES, 32'h0);
+    expect_control("frame index out of range");
+    write_control(1, 0, 1, 1, 1);
+    expect_control("LOCK with CLEAR and START while ERROR is set");
+    wait_cfg(30);
+    expect_reg(REG_STATUS, 32'h0000_003F, 32'h20, "START ignored with CLEAR and LOCK");
+    offer_held(stream, 0, 30, "locked after CLEAR with LOCK");
+    unlock_reset("cfgclk reset at the end of the lock test");
+    control_tracking = 0;
+  endtask
+
   // stream errors, abort and the drain until CLEAR
 
   // sends words that the loader must drop, then checks that nothing changed
@@ -871,13 +1188,18 @@
     reg_req = 0;
   endtask
 
-  // a stream word presented during the reset is taken as H0 at the first edge out of it
-  task automatic first_cycle_load(efpga_config image, string what);
+  // a stream word presented during the reset, or already before it, is taken as H0 at the first
+  // edge out of it
+  task automatic first_cycle_load(efpga_config image, string what, bit offered_before = 0);
     bit [31:0] stream[$];
     longint cycles;
     int mark;
     void'(efpga_bitstream::make_stream(image, 0, 4 * WORDS, 0, stream));
     @(negedge cfgclk);
+    if (offered_before) begin
+      cfg_valid = 1;
+      cfg_data = stream[0];
+    end
     cfgclk_rst_n = 0;
     void'(open_window());
     allow_stop = 1;
