module efpga_run_ctrl (
  input  logic clk,
  input  logic rst,

  input  logic valid,
  input  logic run,
  input  logic restart,

  output logic run_req,
  output logic rst_req,
  input  logic echo,

  output logic stopped,
  output logic running
);

  // cycles of a held cfgclk reset after which a run request still unanswered is withdrawn
  localparam int HELD_CYCLES = 16;

  logic echo_seen;
  logic want_run;
  logic reset_pending;
  logic settled;
  logic idle;
  logic raise;
  logic [HELD_CYCLES-1:0] rst_age;
  logic rst_held;

  // The synchronizer has no reset, so that the echo seen during and after the cfgclk reset is the
  // one that clock control drives.
  efpga_sync u_echo_sync (
    .clk(clk),
    .d(echo),
    .q(echo_seen)
  );

  // four-phase: run_req moves only once the echo has caught up with it
  assign want_run = valid & run & ~rst;
  assign settled = run_req == echo_seen;
  assign idle = ~run_req & ~echo_seen;
  assign raise = idle & want_run & (~reset_pending | rst_req);

  // status, both 0 while a start or a stop is under way
  assign stopped = idle & ~want_run;
  assign running = run_req & echo_seen;

  // The cfgclk reset leaves the handshake to finish: a run request already raised is held until the
  // echo answers it and is then withdrawn, since clock control may have sampled it. Only a reset held
  // for HELD_CYCLES cycles withdraws an unanswered request, which gives the request and the echo a
  // known value after a power-up.
  always_ff @(posedge clk) begin
    rst_age <= {rst_age[HELD_CYCLES-2:0], rst};
  end

  assign rst_held = rst & (&rst_age);

  always_ff @(posedge clk) begin
    if (rst_held) begin
      run_req <= 1'b0;
    end else if (settled) begin
      if (!run_req) begin
        run_req <= raise;
      end else begin
        run_req <= want_run & ~reset_pending;
      end
    end
  end

  // a restart asked for while running stops the fabric first
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending <= 1'b0;
    end else if (restart) begin
      reset_pending <= 1'b1;
    end else if (raise) begin
      reset_pending <= 1'b0;
    end
  end

  // rst_req rises a cycle ahead of run_req and is held until the echo shows the run, so the fclk side
  // sees it no later than the run request. While run_req is 0 it is set only just before a raise.
  // A held cfgclk reset clears it a cycle after run_req, so that it also covers the run request's
  // fall at any fclk period.
  always_ff @(posedge clk) begin
    if (rst_held) begin
      rst_req <= rst_req & run_req;
    end else if (run_req) begin
      rst_req <= rst_req & ~echo_seen;
    end else begin
      rst_req <= idle & want_run & reset_pending;
    end
  end

endmodule
