module phase_tile
  import dingo_pkg::*;
(
  input  logic        clk,
  input  logic        bc_valid,
  input  logic        bc_start,
  input  logic        bc_end,
  input  logic        bc_flush,
  input  logic [63:0] bc_i,
  input  logic [63:0] bc_q,
  input  logic [95:0] bc_phase,
  input  logic [3:0]  tile_index,

  output logic [71:0] tr_metric,
  output logic [47:0] tr_i,
  output logic [47:0] tr_q,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int COEF_BITS = 10;
  localparam int ROUND_BITS = 8;
  localparam int DIST_BITS = 6;
  localparam int SUM_BITS = 9;
  localparam int CENTER_BITS = 11;
  localparam int WINDOW_BITS = 11;
  localparam int INDEX_COUNT = 2 ** INDEX_BITS;

  // test phase of each index, round((k - N/2) 1024 / N) mod 4096
  function automatic logic [INDEX_COUNT-1:0][PHASE_BITS-1:0] test_phase_table();
    int numerator;
    for (int k = 0; k < INDEX_COUNT; k++) begin
      numerator = (2 * k - NUM_TILES) * 1024 + NUM_TILES + 2 * NUM_TILES * 4096;
      test_phase_table[k] = PHASE_BITS'(numerator / (2 * NUM_TILES));
    end
  endfunction

  localparam logic [INDEX_COUNT-1:0][PHASE_BITS-1:0] TEST_PHASES = test_phase_table();

  // input register
  // it runs ungated, because a gate enable here would put logic behind the pins
  logic                                 in_valid;
  logic                                 in_start;
  logic                                 in_end;
  logic                                 in_flush;
  logic [SYMBOLS-1:0][IN_BITS-1:0]      in_i;
  logic [SYMBOLS-1:0][IN_BITS-1:0]      in_q;
  logic [SYMBOLS-1:0][PHASE_BITS-1:0]   in_phase;
  logic [INDEX_BITS-1:0]                in_index;

  always_ff @(posedge clk) begin
    in_valid <= bc_valid;
    in_start <= bc_start;
    in_end <= bc_end;
    in_flush <= bc_flush;
    in_i <= bc_i;
    in_q <= bc_q;
    in_phase <= bc_phase;
    in_index <= tile_index;
  end

  // framing
  // link marks a word that continues the segment of the word before it
  logic               segment_open;
  logic [7:1]         valid_pipe;
  logic [6:1]         link_pipe;

  always_ff @(posedge clk) begin
    if (in_flush) begin
      segment_open <= 1'b0;
      valid_pipe <= '0;
      link_pipe <= '0;
    end else begin
      segment_open <= in_valid && (in_start || segment_open) && !in_end;
      valid_pipe <= {valid_pipe[6:1], in_valid};
      link_pipe <= {link_pipe[5:1], in_valid && !in_start && segment_open};
    end
  end

  // stage clocks
  logic [8:1] stage_enable;
  logic [8:1] stage_clk;

  assign stage_enable = {valid_pipe, in_valid} | {8{in_flush}};

  for (genvar stage = 1; stage <= 8; stage++) begin : g_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // stage 1, coefficients
  logic [PHASE_BITS-1:0]             test_phase;
  logic [SYMBOLS-1:0][COEF_BITS-1:0] cosine;
  logic [SYMBOLS-1:0][COEF_BITS-1:0] sine;
  logic [SYMBOLS-1:0][COEF_BITS-1:0] s1_cosine;
  logic [SYMBOLS-1:0][COEF_BITS-1:0] s1_sine;
  logic [SYMBOLS-1:0][IN_BITS-1:0]   s1_i;
  logic [SYMBOLS-1:0][IN_BITS-1:0]   s1_q;

  assign test_phase = TEST_PHASES[in_index];

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_coef
    tile_coefficients u_coef (
      .phase      (in_phase[j]),
      .test_phase (test_phase),
      .cosine     (cosine[j]),
      .sine       (sine[j])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_cosine <= cosine;
    s1_sine <= sine;
    s1_i <= in_i;
    s1_q <= in_q;
  end

  // stage 2, products
  logic [SYMBOLS-1:0][ROUND_BITS-1:0] rounded_i;
  logic [SYMBOLS-1:0][ROUND_BITS-1:0] rounded_q;
  logic [SYMBOLS-1:0][ROUND_BITS-1:0] s2_i;
  logic [SYMBOLS-1:0][ROUND_BITS-1:0] s2_q;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_rotate
    tile_rotate u_rotate (
      .in_i   (s1_i[j]),
      .in_q   (s1_q[j]),
      .cosine (s1_cosine[j]),
      .sine   (s1_sine[j]),
      .out_i  (rounded_i[j]),
      .out_q  (rounded_q[j])
    );
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_i <= rounded_i;
    s2_q <= rounded_q;
  end

  // stage 3, saturation
  logic [SYMBOLS-1:0][OUT_BITS-1:0] saturated_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0] saturated_q;
  logic [SYMBOLS-1:0][OUT_BITS-1:0] s3_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0] s3_q;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_saturate
    tile_saturate u_saturate_i (
      .value     (s2_i[j]),
      .saturated (saturated_i[j])
    );
    tile_saturate u_saturate_q (
      .value     (s2_q[j]),
      .saturated (saturated_q[j])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_i <= saturated_i;
    s3_q <= saturated_q;
  end

  // distances and running sums
  // the leading word of a window is read from stage 3 and the trailing word
  // from stage 7, where the rotated symbols wait for the output anyway
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s4_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s4_q;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s5_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s5_q;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s6_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s6_q;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s7_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]  s7_q;
  logic [SYMBOLS-1:0][DIST_BITS-1:0] lead_distance;
  logic [SYMBOLS-1:0][DIST_BITS-1:0] trail_distance;
  logic [SYMBOLS-1:0][DIST_BITS-1:0] trail_reversed;
  logic [SYMBOLS-1:0][SUM_BITS-1:0]  lead_sums;
  logic [SYMBOLS-1:0][SUM_BITS-1:0]  trail_sums;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_distance
    tile_distance u_lead (
      .rot_i    (s3_i[j][3:0]),
      .rot_q    (s3_q[j][3:0]),
      .distance (lead_distance[j])
    );
    tile_distance u_trail (
      .rot_i    (s7_i[j][3:0]),
      .rot_q    (s7_q[j][3:0]),
      .distance (trail_distance[j])
    );
    assign trail_reversed[j] = trail_distance[SYMBOLS-1-j];
  end

  tile_running_sums u_lead_sums (
    .terms (lead_distance),
    .sums  (lead_sums)
  );

  tile_running_sums u_trail_sums (
    .terms (trail_reversed),
    .sums  (trail_sums)
  );

  // stage 4
  logic [SUM_BITS-1:0] s4_full;

  always_ff @(posedge stage_clk[4]) begin
    s4_i <= s3_i;
    s4_q <= s3_q;
    s4_full <= lead_sums[SYMBOLS-1];
  end

  // stage 5
  logic [SUM_BITS-1:0] s5_full;

  always_ff @(posedge stage_clk[5]) begin
    s5_i <= s4_i;
    s5_q <= s4_q;
    s5_full <= s4_full;
  end

  // stage 6, window parts of word m
  // stages 3 to 7 then hold words m + 2 down to m - 2
  logic [SUM_BITS-1:0]                s6_full;
  logic [SYMBOLS-1:1][SUM_BITS-1:0]   s6_prefix;
  logic [SYMBOLS-1:0][SUM_BITS-1:0]   s6_suffix;
  logic [CENTER_BITS-1:0]             s6_center;
  logic                               prefix_keep;
  logic                               suffix_keep;
  logic [SYMBOLS-1:1][SUM_BITS-1:0]   prefix;
  logic [SYMBOLS-1:0][SUM_BITS-1:0]   suffix;
  logic [CENTER_BITS-1:0]             center;

  assign prefix_keep = link_pipe[3] && link_pipe[4];
  assign suffix_keep = link_pipe[5] && link_pipe[6];

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_parts
    if (j > 0) begin : g_prefix
      assign prefix[j] = prefix_keep ? lead_sums[j-1] : '0;
    end
    assign suffix[j] = suffix_keep ? trail_sums[SYMBOLS-1-j] : '0;
  end

  assign center = CENTER_BITS'(s5_full)
                + (link_pipe[4] ? CENTER_BITS'(s4_full) : '0)
                + (link_pipe[5] ? CENTER_BITS'(s6_full) : '0);

  always_ff @(posedge stage_clk[6]) begin
    s6_i <= s5_i;
    s6_q <= s5_q;
    s6_full <= s5_full;
    s6_prefix <= prefix;
    s6_suffix <= suffix;
    s6_center <= center;
  end

  // stage 7, window sum
  logic [SYMBOLS-1:0][WINDOW_BITS-1:0] window;
  logic [SYMBOLS-1:0][METRIC_BITS-1:0] metric;
  logic [SYMBOLS-1:0][METRIC_BITS-1:0] s7_metric;

  for (genvar j = 0; j < SYMBOLS; j++) begin : g_window
    if (j == 0) begin : g_first
      assign window[j] = WINDOW_BITS'(s6_suffix[j]) + s6_center;
    end else begin : g_rest
      assign window[j] = WINDOW_BITS'(s6_suffix[j]) + s6_center + WINDOW_BITS'(s6_prefix[j]);
    end
    assign metric[j] = METRIC_BITS'(window[j] >> 2);
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_i <= s6_i;
    s7_q <= s6_q;
    s7_metric <= metric;
  end

  // stage 8, output register
  logic [SYMBOLS-1:0][OUT_BITS-1:0]    s8_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]    s8_q;
  logic [SYMBOLS-1:0][METRIC_BITS-1:0] s8_metric;

  always_ff @(posedge stage_clk[8]) begin
    s8_i <= s7_i;
    s8_q <= s7_q;
    s8_metric <= s7_metric;
  end

  assign tr_metric = s8_metric;
  assign tr_i = s8_i;
  assign tr_q = s8_q;

  // scan
  // the chains are inserted and stitched after the floorplan
  assign scan_out = '0;

endmodule
