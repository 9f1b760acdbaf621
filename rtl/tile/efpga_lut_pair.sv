module efpga_lut_pair (
  input  logic [4:0] in,
  input  logic [15:0] table_a,
  input  logic [15:0] table_b,
  input  logic mode,
  output logic out_a,
  output logic out_b
);

  logic [3:0] index_a;
  logic [3:0] index_b;
  logic lut_a;
  logic lut_b;

  // input order is a b c d e from bit 0
  assign index_a = in[3:0];
  assign index_b = {mode ? in[3] : in[4], in[2:0]};

  assign lut_a = table_a[index_a];
  assign lut_b = table_b[index_b];

  // lut5 mode: e picks table b on output a
  assign out_a = (mode & in[4]) ? lut_b : lut_a;
  assign out_b = lut_b;

endmodule
