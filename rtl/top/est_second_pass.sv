module est_second_pass (
  input  logic            clk,
  input  logic [3:0][9:0] z_i,
  input  logic [3:0][9:0] z_q,
  input  logic [3:0][9:0] angle,
  input  logic            accumulate,
  input  logic            head,
  output logic [25:0]     sum_i,
  output logic [25:0]     sum_q
);

  logic [3:0][9:0]  symbol_i;
  logic [3:0][9:0]  symbol_q;
  logic [3:0][9:1]  symbol_q_high;
  logic [3:0][9:0]  coef_cos;
  logic [3:0][9:0]  coef_sin;
  logic [3:0][19:0] product_i;
  logic [3:0][19:0] product_q;
  logic [21:0]      quad_sum_i;
  logic [21:0]      quad_sum_q;
  logic [21:0]      partial_i;
  logic [21:0]      partial_q;
  logic [25:0]      base_i;
  logic [25:0]      base_q;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [9:0] lookup_cos;
    logic [9:0] lookup_sin;

    // coefficients
    est_sine_lookup u_lookup (
      .angle    (angle[j]),
      .coef_cos (lookup_cos),
      .coef_sin (lookup_sin)
    );

    // zI and zQ share their lsb
    always_ff @(posedge clk) begin
      symbol_i[j] <= z_i[j];
      symbol_q_high[j] <= z_q[j][9:1];
      coef_cos[j] <= lookup_cos;
      coef_sin[j] <= lookup_sin;
    end

    assign symbol_q[j] = {symbol_q_high[j], symbol_i[j][0]};

    // rotate by minus b_n
    est_conj_product u_rotate (
      .clk       (clk),
      .a_i       (symbol_i[j]),
      .a_q       (symbol_q[j]),
      .b_i       (coef_cos[j]),
      .b_q       (coef_sin[j]),
      .product_i (product_i[j]),
      .product_q (product_q[j])
    );
  end

  // four symbols a cycle
  always_comb begin
    quad_sum_i = '0;
    quad_sum_q = '0;
    for (int j = 0; j < 4; j++) begin
      quad_sum_i = quad_sum_i + {{2{product_i[j][19]}}, product_i[j]};
      quad_sum_q = quad_sum_q + {{2{product_q[j][19]}}, product_q[j]};
    end
  end

  // partial sum
  always_ff @(posedge clk) begin
    partial_i <= quad_sum_i;
    partial_q <= quad_sum_q;
  end

  // accumulate
  assign base_i = head ? '0 : sum_i;
  assign base_q = head ? '0 : sum_q;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_i <= base_i + {{4{partial_i[21]}}, partial_i};
      sum_q <= base_q + {{4{partial_q[21]}}, partial_q};
    end
  end

endmodule
