module est_conj_product (
  input  logic        clk,
  input  logic [9:0]  a_i,
  input  logic [9:0]  a_q,
  input  logic [9:0]  b_i,
  input  logic [9:0]  b_q,
  output logic [19:0] product_i,
  output logic [19:0] product_q
);

  logic signed [9:0]  ai;
  logic signed [9:0]  aq;
  logic signed [9:0]  bi;
  logic signed [9:0]  bq;
  logic signed [19:0] ai_bi;
  logic signed [19:0] aq_bq;
  logic signed [19:0] aq_bi;
  logic signed [19:0] ai_bq;

  assign ai = a_i;
  assign aq = a_q;
  assign bi = b_i;
  assign bq = b_q;

  // products are registered before the add to leave margin at the slow corner
  always_ff @(posedge clk) begin
    ai_bi <= ai * bi;
    aq_bq <= aq * bq;
    aq_bi <= aq * bi;
    ai_bq <= ai * bq;
  end

  // a times conj(b), exact in 20 bits for operands within +-256
  always_ff @(posedge clk) begin
    product_i <= ai_bi + aq_bq;
    product_q <= aq_bi - ai_bq;
  end

endmodule
