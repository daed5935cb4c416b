module est_conj_product (
  input  logic        clk,
  input  logic [9:0]  a_i,
  input  logic [9:0]  a_q,
  input  logic [9:0]  b_i,
  input  logic [9:0]  b_q,
  output logic [19:0] product_i,
  output logic [19:0] product_q
);

  localparam int TERMS = 11;
  localparam int STEPS = TERMS - 2;

  logic [39:0] ai_bi_next;
  logic [39:0] aq_bq_next;
  logic [39:0] aq_bi_next;
  logic [39:0] ai_bq_next;
  logic [39:0] ai_bi;
  logic [39:0] aq_bq;
  logic [39:0] aq_bi;
  logic [39:0] ai_bq;

  // x times y modulo 2^20 in carry-save form, carry in the upper half
  function automatic logic [39:0] multiply(input logic [9:0] x, input logic [9:0] y);
    logic [19:0]                    wide;
    logic [TERMS+2*STEPS-1:0][19:0] queue;
    wide = {{10{x[9]}}, x};

    // partial products
    // the row of the sign bit of y is taken as the complement of x, shifted,
    // so the one that completes its negation is added as the last term
    for (int k = 0; k < 9; k++) begin
      queue[k] = y[k] ? wide << k : '0;
    end
    queue[9] = y[9] ? ~wide << 9 : '0;
    queue[10] = {10'd0, y[9], 9'd0};

    // 3:2 compressors in queue order, five levels
    for (int k = 0; k < STEPS; k++) begin
      queue[TERMS+2*k] = queue[3*k] ^ queue[3*k+1] ^ queue[3*k+2];
      queue[TERMS+2*k+1] = ((queue[3*k] & queue[3*k+1]) | (queue[3*k] & queue[3*k+2]) | (queue[3*k+1] & queue[3*k+2])) << 1;
    end
    return {queue[TERMS+2*STEPS-1], queue[TERMS+2*STEPS-2]};
  endfunction

  assign ai_bi_next = multiply(a_i, b_i);
  assign aq_bq_next = multiply(a_q, b_q);
  assign aq_bi_next = multiply(a_q, b_i);
  assign ai_bq_next = multiply(a_i, b_q);

  // products are kept in carry-save form, as a whole 10x10 multiply does not
  // fit a cycle at the slow corner
  always_ff @(posedge clk) begin
    ai_bi <= ai_bi_next;
    aq_bq <= aq_bq_next;
    aq_bi <= aq_bi_next;
    ai_bq <= ai_bq_next;
  end

  // a times conj(b), exact in 20 bits for operands within +-256
  always_ff @(posedge clk) begin
    product_i <= ai_bi[19:0] + ai_bi[39:20] + aq_bq[19:0] + aq_bq[39:20];
    product_q <= aq_bi[19:0] + aq_bi[39:20] - ai_bq[19:0] - ai_bq[39:20];
  end

endmodule
