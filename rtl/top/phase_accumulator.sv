module phase_accumulator
  import dingo_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              seed_done,
  input  logic                              burst_first,
  input  logic                              read_valid,
  input  logic [ACC_BITS-1:0]               seed_freq,
  input  logic [ACC_BITS-1:0]               seed_remainder,
  input  logic [1:0]                        seed_quadrant,
  output logic [SYMBOLS-1:0][PHASE_BITS-1:0] phase,
  output logic [1:0]                        quadrant
);

  logic                              seed_ready;
  logic                              multiple_clk;
  logic                              seed_clk;
  logic [ACC_BITS-1:0]               seed_3;
  logic [ACC_BITS-1:0]               seed_5;
  logic [ACC_BITS-1:0]               seed_7;
  logic [ACC_BITS-1:0]               freq_1;
  logic [ACC_BITS-1:0]               freq_3;
  logic [ACC_BITS-1:0]               freq_5;
  logic [ACC_BITS-1:0]               freq_7;
  logic [ACC_BITS-1:0]               base;
  logic [SYMBOLS-1:0][ACC_BITS-1:0]  offset;
  logic [SYMBOLS-1:0][ACC_BITS-1:0]  symbol_phase;

  // odd multiples of F, a cycle after the estimate
  always_ff @(posedge clk) begin
    if (reset)
      seed_ready <= 1'b0;
    else
      seed_ready <= seed_done;
  end

  clock_gate u_multiple_gate (
    .clk       (clk),
    .enable    (seed_ready || reset),
    .scan_en   (scan_en),
    .gated_clk (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    seed_3 <= seed_freq + (seed_freq << 1);
    seed_5 <= seed_freq + (seed_freq << 2);
    seed_7 <= (seed_freq << 3) - seed_freq;
  end

  // the burst keeps its own copy, since the next estimate can arrive while it is sent
  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (burst_first || reset),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    freq_1 <= seed_freq;
    freq_3 <= seed_3;
    freq_5 <= seed_5;
    freq_7 <= seed_7;
    quadrant <= seed_quadrant;
  end

  // phase of symbol 0 of the word in the read register
  always_ff @(posedge clk) begin
    if (burst_first)
      base <= seed_remainder;
    else if (read_valid)
      base <= base + (freq_1 << 3);
  end

  // symbol j adds j F
  assign offset[0] = '0;
  assign offset[1] = freq_1;
  assign offset[2] = freq_1 << 1;
  assign offset[3] = freq_3;
  assign offset[4] = freq_1 << 2;
  assign offset[5] = freq_5;
  assign offset[6] = freq_3 << 1;
  assign offset[7] = freq_7;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_symbol
    assign symbol_phase[j] = base + offset[j];
    assign phase[j] = symbol_phase[j][ACC_BITS-1 -: PHASE_BITS];
  end

endmodule
