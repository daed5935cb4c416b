module tile_rotate (
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  input  logic signed [9:0] cosine,
  input  logic signed [9:0] sine,
  output logic signed [7:0] out_i,
  output logic signed [7:0] out_q
);

  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  // rotate by minus the angle, half up
  assign sum_i = 19'(in_i) * 19'(cosine) + 19'(in_q) * 19'(sine) + 19'sd512;
  assign sum_q = 19'(in_q) * 19'(cosine) - 19'(in_i) * 19'(sine) + 19'sd512;

  // the sums stay within 46,500 in magnitude, so eight bits hold the quotient
  assign out_i = 8'(sum_i >>> 10);
  assign out_q = 8'(sum_q >>> 10);

endmodule
