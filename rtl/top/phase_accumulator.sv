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

  // the burst keeps its own step, since the next estimate can arrive while it is sent
  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (burst_first || reset),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    freq_1 <= seed_freq;
    quadrant <= seed_quadrant;
  end

  // each symbol keeps its own phase register, so that the broadcast register reads a flop and no adder;
  // symbol j starts at the remainder plus j F and steps by 8 F a word
  logic [SYMBOLS-1:0][ACC_BITS-1:0] start_offset;

  assign start_offset[0] = '0;
  assign start_offset[1] = seed_freq;
  assign start_offset[2] = seed_freq << 1;
  assign start_offset[3] = seed_3;
  assign start_offset[4] = seed_freq << 2;
  assign start_offset[5] = seed_5;
  assign start_offset[6] = seed_3 << 1;
  assign start_offset[7] = seed_7;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_symbol
    always_ff @(posedge clk) begin
      if (burst_first)
        symbol_phase[j] <= seed_remainder + start_offset[j];
      else if (read_valid)
        symbol_phase[j] <= symbol_phase[j] + (freq_1 << 3);
    end

    assign phase[j] = symbol_phase[j][ACC_BITS-1 -: PHASE_BITS];
  end

endmodule
