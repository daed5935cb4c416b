module parameter_latch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] pattern,
  input  logic         bypass,
  input  logic [19:0]  fixed_freq,
  output logic [255:0] burst_pattern,
  output logic         burst_bypass,
  output logic [19:0]  burst_fixed_freq
);

  logic latch_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load || reset),
    .scan_en   (scan_en),
    .gated_clk (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    burst_pattern <= pattern;
    burst_bypass <= bypass;
    burst_fixed_freq <= fixed_freq;
  end

endmodule
