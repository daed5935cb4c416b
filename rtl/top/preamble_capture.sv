module preamble_capture
  import dingo_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [3:0]  word_index,
  input  logic [63:0] word_i,
  input  logic [63:0] word_q,
  input  logic [4:0]  quad_index,
  output logic [31:0] quad_i,
  output logic [31:0] quad_q
);

  logic [PREAMBLE_WORDS*64-1:0] stored_i;
  logic [PREAMBLE_WORDS*64-1:0] stored_q;

  // one gated bank per word
  for (genvar w = 0; w < PREAMBLE_WORDS; w++) begin : g_word
    logic        load;
    logic        word_clk;
    logic [63:0] bank_i;
    logic [63:0] bank_q;

    assign load = (word_valid && word_index == 4'(w)) || reset;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bank_i <= word_i;
      bank_q <= word_q;
    end

    assign stored_i[64*w +: 64] = bank_i;
    assign stored_q[64*w +: 64] = bank_q;
  end

  // symbols 4m to 4m+3
  assign quad_i = stored_i[32*quad_index +: 32];
  assign quad_q = stored_q[32*quad_index +: 32];

endmodule
