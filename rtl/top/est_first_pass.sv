module est_first_pass (
  input  logic            clk,
  input  logic [3:0][9:0] z_i,
  input  logic [3:0][9:0] z_q,
  input  logic [1:0]      lane,
  input  logic            accumulate,
  input  logic            head,
  output logic [25:0]     sum_i,
  output logic [25:0]     sum_q
);

  logic [9:0]  current_i;
  logic [9:1]  current_q_high;
  logic [9:0]  previous_i;
  logic [9:1]  previous_q_high;
  logic [9:0]  current_q;
  logic [9:0]  previous_q;
  logic [19:0] product_i;
  logic [19:0] product_q;

  // symbol n and n - 1. zI and zQ always have the same parity, so the lsb of
  // zQ is taken from zI instead of a register that synthesis would merge.
  always_ff @(posedge clk) begin
    current_i <= z_i[lane];
    current_q_high <= z_q[lane][9:1];
    previous_i <= current_i;
    previous_q_high <= current_q_high;
  end

  assign current_q = {current_q_high, current_i[0]};
  assign previous_q = {previous_q_high, previous_i[0]};

  // lag-1 product
  est_conj_product u_lag (
    .clk       (clk),
    .a_i       (current_i),
    .a_q       (current_q),
    .b_i       (previous_i),
    .b_q       (previous_q),
    .product_i (product_i),
    .product_q (product_q)
  );

  // symbol 0 has no product and clears the sum
  always_ff @(posedge clk) begin
    if (accumulate) begin
      if (head) begin
        sum_i <= '0;
        sum_q <= '0;
      end else begin
        sum_i <= sum_i + {{6{product_i[19]}}, product_i};
        sum_q <= sum_q + {{6{product_q[19]}}, product_q};
      end
    end
  end

endmodule
