module unwrap
  import dingo_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               valid,
  input  logic                               first,
  input  logic                               preamble,
  input  logic                               payload_first,
  input  logic [1:0]                         start_quadrant,
  input  logic [SYMBOLS-1:0][INDEX_BITS-1:0] winner_index,
  input  logic [SYMBOLS-1:0][OUT_BITS-1:0]   winner_i,
  input  logic [SYMBOLS-1:0][OUT_BITS-1:0]   winner_q,

  output logic [SYMBOLS-1:0][OUT_BITS-1:0]   symbol_i,
  output logic [SYMBOLS-1:0][OUT_BITS-1:0]   symbol_q
);

  localparam int HALF = NUM_TILES / 2;
  localparam logic signed [INDEX_BITS:0] STEP_LIMIT = (INDEX_BITS + 1)'(HALF);

  logic [1:0]                         quadrant;
  logic [INDEX_BITS-1:0]              last_index;
  logic [1:0]                         base;
  logic [SYMBOLS-1:0][INDEX_BITS-1:0] previous;
  logic [SYMBOLS-1:0][INDEX_BITS:0]   step;
  logic [SYMBOLS-1:0][1:0]            turn;
  logic [SYMBOLS-1:0][1:0]            symbol_quadrant;
  logic [SYMBOLS-1:0][1:0]            held_quadrant;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]   held_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]   held_q;
  logic                               unwrap_clk;

  function automatic logic [OUT_BITS-1:0] saturated_negate(input logic [OUT_BITS-1:0] value);
    if (value == {1'b1, {(OUT_BITS-1){1'b0}}})
      return {1'b0, {(OUT_BITS-1){1'b1}}};
    else
      return -value;
  endfunction

  assign base = first ? start_quadrant : quadrant;

  // index steps of the payload, the first one against N/2
  always_comb begin
    previous[0] = payload_first ? INDEX_BITS'(HALF) : last_index;
    for (int j = 1; j < SYMBOLS; j++)
      previous[j] = winner_index[j - 1];

    for (int j = 0; j < SYMBOLS; j++) begin
      step[j] = {1'b0, winner_index[j]} - {1'b0, previous[j]};
      if (preamble)
        turn[j] = 2'd0;
      else if (signed'(step[j]) < -STEP_LIMIT)
        turn[j] = 2'd1;
      else if (signed'(step[j]) > STEP_LIMIT)
        turn[j] = 2'd3;
      else
        turn[j] = 2'd0;
    end
  end

  // quadrant prefix over the word
  // the start quadrant is added after the prefix, to keep it off the long path
  always_comb begin
    logic [SYMBOLS-1:0][1:0] prefix;

    prefix = turn;
    for (int level = 0; (1 << level) < SYMBOLS; level++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        if (j[level])
          prefix[j] = prefix[j] + prefix[((j >> level) << level) - 1];
      end
    end

    for (int j = 0; j < SYMBOLS; j++)
      symbol_quadrant[j] = base + prefix[j];
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      quadrant <= symbol_quadrant[SYMBOLS-1];
      last_index <= winner_index[SYMBOLS-1];
    end
  end

  // unwrap register
  clock_gate u_gate (
    .clk       (clk),
    .enable    (valid || reset),
    .scan_en   (scan_en),
    .gated_clk (unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    held_quadrant <= symbol_quadrant;
    held_i <= winner_i;
    held_q <= winner_q;
  end

  // quarter turns, on the way to the output register
  for (genvar j = 0; j < SYMBOLS; j++) begin : g_symbol
    logic [OUT_BITS-1:0] negated_i;
    logic [OUT_BITS-1:0] negated_q;

    assign negated_i = saturated_negate(held_i[j]);
    assign negated_q = saturated_negate(held_q[j]);

    always_comb begin
      unique case (held_quadrant[j])
        2'd0: begin
          symbol_i[j] = held_i[j];
          symbol_q[j] = held_q[j];
        end
        2'd1: begin
          symbol_i[j] = held_q[j];
          symbol_q[j] = negated_i;
        end
        2'd2: begin
          symbol_i[j] = negated_i;
          symbol_q[j] = negated_q;
        end
        default: begin
          symbol_i[j] = negated_q;
          symbol_q[j] = held_i[j];
        end
      endcase
    end
  end

endmodule
