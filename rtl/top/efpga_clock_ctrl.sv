module efpga_clock_ctrl
  import efpga_pkg::*;
(
  input  logic fclk,
  input  logic rst,

  input  logic run_req,
  input  logic rst_req,
  output logic echo,

  output logic gate_en,
  output logic frst,
  output logic fphase
);

  typedef enum logic [1:0] {
    STOPPED,
    RESET,
    RUN,
    SETTLE
  } state_t;

  state_t     state;
  logic       run_seen;
  logic       reset_seen;
  logic       reset_seen_last;
  logic       reset_asked;
  logic       needs_init;
  logic [1:0] edges;

  // The synchronizers have no reset, so that every sample in them, during the fclk reset too, was
  // taken of the request as the cfgclk side drove it.
  efpga_sync u_run_sync (
    .clk(fclk),
    .d(run_req),
    .q(run_seen)
  );

  // A cfgclk reset can withdraw rst_req while the rise of run_req is still in its synchronizer, so
  // rst_req has a synchronizer of its own and its rise is kept in needs_init. It rises a cfgclk cycle
  // ahead of run_req, so it is never seen later than the run request.
  efpga_sync u_reset_req_sync (
    .clk(fclk),
    .d(rst_req),
    .q(reset_seen)
  );

  always_ff @(posedge fclk) begin
    if (rst) begin
      reset_seen_last <= 1'b0;
    end else begin
      reset_seen_last <= reset_seen;
    end
  end

  // only the rise counts, so that a request still falling after a stop adds no reset
  assign reset_asked = reset_seen & ~reset_seen_last;

  // The echo tells the cfgclk side which run request clock control has taken: 0 means that the root
  // gate is closed and stays closed until run_seen rises again. While the fclk reset holds, and for
  // the two edges of SETTLE after it, the gate is closed and the echo follows run_seen, so a stop is
  // answered and a start is taken during the reset. The reset never sets the echo by itself.
  always_ff @(posedge fclk) begin
    if (rst) begin
      state <= SETTLE;
      gate_en <= 1'b0;
      frst <= 1'b0;
      needs_init <= 1'b1;
      edges <= 2'd0;
      echo <= run_seen;
    end else begin
      case (state)
        SETTLE: begin
          if (edges == 2'd1) begin
            state <= STOPPED;
          end
          edges <= edges + 2'd1;
          echo <= run_seen;
        end
        STOPPED: begin
          if (run_seen) begin
            echo <= 1'b1;
            gate_en <= 1'b1;
            if (reset_seen || needs_init) begin
              state <= RESET;
              frst <= 1'b1;
              edges <= 2'd0;
            end else begin
              state <= RUN;
            end
          end else begin
            echo <= 1'b0;
            if (reset_asked) begin
              needs_init <= 1'b1;
            end
          end
        end
        // a fabric reset always runs its four edges, since a partial one would leave init
        // values in some registers and old values in others
        RESET: begin
          if (edges == 2'(FABRIC_RESET_EDGES - 1)) begin
            frst <= 1'b0;
            needs_init <= 1'b0;
            if (run_seen) begin
              state <= RUN;
            end else begin
              state <= STOPPED;
              echo <= 1'b0;
              gate_en <= 1'b0;
            end
          end else begin
            edges <= edges + 2'd1;
          end
        end
        default: begin
          if (!run_seen) begin
            state <= STOPPED;
            echo <= 1'b0;
            gate_en <= 1'b0;
          end
        end
      endcase
    end
  end

  // fabric phase, advanced only by edges that pass the root gate
  always_ff @(posedge fclk) begin
    if (rst || frst) begin
      fphase <= 1'b0;
    end else if (gate_en) begin
      fphase <= ~fphase;
    end
  end

endmodule
