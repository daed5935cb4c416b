module est_known_data (
  input  logic [7:0] y_i,
  input  logic [7:0] y_q,
  input  logic [1:0] pattern_bits,
  output logic [9:0] z_i,
  output logic [9:0] z_q
);

  logic signed [9:0] wide_i;
  logic signed [9:0] wide_q;
  logic signed [9:0] pi_yi;
  logic signed [9:0] pi_yq;
  logic signed [9:0] pq_yi;
  logic signed [9:0] pq_yq;

  assign wide_i = {{2{y_i[7]}}, y_i};
  assign wide_q = {{2{y_q[7]}}, y_q};

  // bit 0 is b(2n) for pI, bit 1 is b(2n+1) for pQ
  assign pi_yi = pattern_bits[0] ? -wide_i : wide_i;
  assign pi_yq = pattern_bits[0] ? -wide_q : wide_q;
  assign pq_yi = pattern_bits[1] ? -wide_i : wide_i;
  assign pq_yq = pattern_bits[1] ? -wide_q : wide_q;

  // y times conj(p)
  assign z_i = pi_yi + pq_yq;
  assign z_q = pi_yq - pq_yi;

endmodule
