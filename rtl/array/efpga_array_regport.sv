module efpga_array_regport
  import efpga_pkg::*;
#(
  parameter int TILES = 16,
  localparam int TILE_BITS = $clog2(TILES)
)
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [9:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       loading,
  input  logic                       valid,
  input  logic                       running,
  input  logic                       draining,
  input  logic                       stopped,
  input  logic [3:0]                 error,
  input  logic [20:0]                load_words,
  input  logic [11:0]                load_frames,
  input  logic [31:0]                load_cycles,

  output logic                       run,
  output logic                       abort,
  output logic                       clear,
  output logic                       start,
  output logic                       refuse,
  output logic                       lock,

  output logic                       single_valid,
  output logic [WORD_BITS-1:0]       single_data,
  output logic [TILE_BITS-1:0]       single_tile,
  output logic [FRAME_ADDR_BITS-1:0] single_addr
);

  localparam int TOTAL_FRAMES = TILES * POSITIONS * WORDS;

  // the array field gives the tile count as 8 << field, so the 2 x 4 reads 0 as released
  localparam logic [3:0] ARRAY_CODE = 4'(TILE_BITS - 3);
  localparam logic [7:0] REVISION = 8'h03;
  localparam logic [31:0] ID_VALUE = {16'h4546, ARRAY_CODE, 4'(CLUSTERS), REVISION};

  logic                        ack;
  logic [31:0]                 rdata;
  logic                        accept;
  logic                        write;
  logic                        control_write;
  logic                        frame_write;
  logic                        frame_allowed;
  logic                        lock_set;
  logic [FRAME_INDEX_BITS-1:0] frame_index;
  logic [31:0]                 read_value;

  // one transfer per request, acknowledged in the next cycle
  assign accept = reg_req & ~ack & ~rst;
  assign write = accept & reg_we;
  assign control_write = write & (reg_addr == REG_CONTROL);
  assign frame_write = write & (reg_addr == REG_FRAME_DATA);

  // commands take effect at the accepting edge
  assign abort = control_write & reg_wdata[1];
  assign clear = control_write & reg_wdata[2];
  assign start = control_write & reg_wdata[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b1;
    end else if (control_write) begin
      run <= reg_wdata[0];
    end
  end

  // configuration lock, set only between loads and cleared only by the cfgclk reset
  assign lock_set = control_write & reg_wdata[4] & ~loading;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= 1'b0;
    end else if (lock_set) begin
      lock <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_index <= '0;
    end else if (write && (reg_addr == REG_FRAME_INDEX)) begin
      frame_index <= reg_wdata[FRAME_INDEX_BITS-1:0];
    end
  end

  // single-frame write
  assign frame_allowed = ~loading
                         & (error == ERR_NONE)
                         & (frame_index < FRAME_INDEX_BITS'(TOTAL_FRAMES))
                         & stopped
                         & ~lock;
  assign refuse = frame_write & ~frame_allowed;

  efpga_array_locate #(
    .TILES(TILES)
  ) u_locate (
    .clk(clk),
    .index(frame_index),
    .tile(single_tile),
    .frame_addr(single_addr)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      single_valid <= 1'b0;
    end else begin
      single_valid <= frame_write & frame_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_write) begin
      single_data <= reg_wdata;
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {27'd0, lock, 3'd0, run};
      REG_STATUS: read_value = {26'd0, stopped, draining, error != ERR_NONE, running, valid, loading};
      REG_ERROR: read_value = {28'd0, error};
      REG_LOAD_WORDS: read_value = {11'd0, load_words};
      REG_LOAD_FRAMES: read_value = {20'd0, load_frames};
      REG_LOAD_CYCLES: read_value = load_cycles;
      REG_FRAME_INDEX: read_value = {20'd0, frame_index};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      rdata <= 32'd0;
    end else begin
      ack <= accept;
      rdata <= (accept && !reg_we) ? read_value : 32'd0;
    end
  end

  // gated so that the port is quiet from the first reset cycle, one edge before the flops clear
  assign reg_ack = ack & ~rst;
  assign reg_rdata = rdata & {32{~rst}};

endmodule
