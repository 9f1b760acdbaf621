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

  logic echo_seen;
  logic want_run;
  logic reset_pending;
  logic settled;
  logic raise;

  efpga_sync u_echo_sync (
    .clk(clk),
    .rst(rst),
    .d(echo),
    .q(echo_seen)
  );

  // four-phase: run_req moves only once the echo has caught up with it
  assign want_run = valid & run;
  assign settled = run_req == echo_seen;
  assign stopped = ~run_req & ~echo_seen;
  assign running = echo_seen;
  assign raise = stopped & want_run & (~reset_pending | rst_req);

  always_ff @(posedge clk) begin
    if (rst) begin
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

  // rst_req is set a cycle ahead of run_req and held until the echo shows the run
  always_ff @(posedge clk) begin
    if (rst) begin
      rst_req <= 1'b0;
    end else if (stopped && want_run && reset_pending) begin
      rst_req <= 1'b1;
    end else if (run_req && echo_seen) begin
      rst_req <= 1'b0;
    end
  end

endmodule
