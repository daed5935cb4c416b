module phase_select
  import dingo_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,
  input  logic [3:0]                                        level_valid,

  input  logic [NUM_TILES-1:0][SYMBOLS-1:0][METRIC_BITS-1:0] tile_metric,
  input  logic [NUM_TILES-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    tile_i,
  input  logic [NUM_TILES-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    tile_q,

  output logic [SYMBOLS-1:0][INDEX_BITS-1:0]                winner_index,
  output logic [SYMBOLS-1:0][OUT_BITS-1:0]                  winner_i,
  output logic [SYMBOLS-1:0][OUT_BITS-1:0]                  winner_q
);

  // a winner is named by its row (south) and column, which sort like the tile index
  localparam int COLUMNS = NUM_TILES / 2;
  localparam int PAIRS = (COLUMNS + 1) / 2;
  localparam int QUADS = (PAIRS + 1) / 2;
  localparam int COLUMN_BITS = INDEX_BITS - 1;

  logic [3:0] level_clk;

  for (genvar l = 0; l < 4; l++) begin : g_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (level_valid[l] || reset),
      .scan_en   (scan_en),
      .gated_clk (level_clk[l])
    );
  end

  // level 1, the two tiles of a column
  logic [COLUMNS-1:0][SYMBOLS-1:0][METRIC_BITS-1:0] column_metric;
  logic [COLUMNS-1:0][SYMBOLS-1:0]                  column_south;
  logic [COLUMNS-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    column_i;
  logic [COLUMNS-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    column_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar j = 0; j < SYMBOLS; j++) begin : g_symbol
      logic [METRIC_BITS-1:0] metric;
      logic [INDEX_BITS-1:0]  index;
      logic [OUT_BITS-1:0]    symbol_i;
      logic [OUT_BITS-1:0]    symbol_q;

      compare_select u_node (
        .first_metric  (tile_metric[c][j]),
        .first_index   ({1'b0, COLUMN_BITS'(c)}),
        .first_i       (tile_i[c][j]),
        .first_q       (tile_q[c][j]),
        .second_metric (tile_metric[c + COLUMNS][j]),
        .second_index  ({1'b1, COLUMN_BITS'(c)}),
        .second_i      (tile_i[c + COLUMNS][j]),
        .second_q      (tile_q[c + COLUMNS][j]),
        .metric        (metric),
        .index         (index),
        .winner_i      (symbol_i),
        .winner_q      (symbol_q)
      );

      always_ff @(posedge level_clk[0]) begin
        column_metric[c][j] <= metric;
        column_south[c][j] <= index[COLUMN_BITS];
        column_i[c][j] <= symbol_i;
        column_q[c][j] <= symbol_q;
      end
    end
  end

  // level 2, column pairs
  logic [PAIRS-1:0][SYMBOLS-1:0][METRIC_BITS-1:0] pair_metric;
  logic [PAIRS-1:0][SYMBOLS-1:0]                  pair_south;
  logic [PAIRS-1:0][SYMBOLS-1:0]                  pair_column;
  logic [PAIRS-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    pair_i;
  logic [PAIRS-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    pair_q;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar j = 0; j < SYMBOLS; j++) begin : g_symbol
      logic [METRIC_BITS-1:0] metric;
      logic [INDEX_BITS-1:0]  index;
      logic [OUT_BITS-1:0]    symbol_i;
      logic [OUT_BITS-1:0]    symbol_q;

      if (2 * p + 1 < COLUMNS) begin : g_node
        compare_select u_node (
          .first_metric  (column_metric[2 * p][j]),
          .first_index   ({column_south[2 * p][j], COLUMN_BITS'(2 * p)}),
          .first_i       (column_i[2 * p][j]),
          .first_q       (column_q[2 * p][j]),
          .second_metric (column_metric[2 * p + 1][j]),
          .second_index  ({column_south[2 * p + 1][j], COLUMN_BITS'(2 * p + 1)}),
          .second_i      (column_i[2 * p + 1][j]),
          .second_q      (column_q[2 * p + 1][j]),
          .metric        (metric),
          .index         (index),
          .winner_i      (symbol_i),
          .winner_q      (symbol_q)
        );
      end else begin : g_pass
        assign metric = column_metric[2 * p][j];
        assign index = {column_south[2 * p][j], COLUMN_BITS'(2 * p)};
        assign symbol_i = column_i[2 * p][j];
        assign symbol_q = column_q[2 * p][j];
      end

      always_ff @(posedge level_clk[1]) begin
        pair_metric[p][j] <= metric;
        pair_south[p][j] <= index[COLUMN_BITS];
        pair_column[p][j] <= index[0];
        pair_i[p][j] <= symbol_i;
        pair_q[p][j] <= symbol_q;
      end
    end
  end

  // level 3, column quads
  logic [QUADS-1:0][SYMBOLS-1:0][METRIC_BITS-1:0] quad_metric;
  logic [QUADS-1:0][SYMBOLS-1:0]                  quad_south;
  logic [QUADS-1:0][SYMBOLS-1:0][1:0]             quad_column;
  logic [QUADS-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    quad_i;
  logic [QUADS-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    quad_q;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    for (genvar j = 0; j < SYMBOLS; j++) begin : g_symbol
      logic [METRIC_BITS-1:0] metric;
      logic [INDEX_BITS-1:0]  index;
      logic [OUT_BITS-1:0]    symbol_i;
      logic [OUT_BITS-1:0]    symbol_q;
      logic [INDEX_BITS-1:0]  first_index;

      assign first_index = {pair_south[2 * q][j], COLUMN_BITS'(4 * q) + COLUMN_BITS'(pair_column[2 * q][j])};

      if (2 * q + 1 < PAIRS) begin : g_node
        logic [INDEX_BITS-1:0] second_index;

        assign second_index = {pair_south[2 * q + 1][j],
                               COLUMN_BITS'(4 * q + 2) + COLUMN_BITS'(pair_column[2 * q + 1][j])};

        compare_select u_node (
          .first_metric  (pair_metric[2 * q][j]),
          .first_index   (first_index),
          .first_i       (pair_i[2 * q][j]),
          .first_q       (pair_q[2 * q][j]),
          .second_metric (pair_metric[2 * q + 1][j]),
          .second_index  (second_index),
          .second_i      (pair_i[2 * q + 1][j]),
          .second_q      (pair_q[2 * q + 1][j]),
          .metric        (metric),
          .index         (index),
          .winner_i      (symbol_i),
          .winner_q      (symbol_q)
        );
      end else begin : g_pass
        assign metric = pair_metric[2 * q][j];
        assign index = first_index;
        assign symbol_i = pair_i[2 * q][j];
        assign symbol_q = pair_q[2 * q][j];
      end

      always_ff @(posedge level_clk[2]) begin
        quad_metric[q][j] <= metric;
        quad_south[q][j] <= index[COLUMN_BITS];
        quad_column[q][j] <= index[1:0];
        quad_i[q][j] <= symbol_i;
        quad_q[q][j] <= symbol_q;
      end
    end
  end

  // level 4, final
  for (genvar j = 0; j < SYMBOLS; j++) begin : g_final
    logic [INDEX_BITS-1:0]  index;
    logic [OUT_BITS-1:0]    symbol_i;
    logic [OUT_BITS-1:0]    symbol_q;
    logic [INDEX_BITS-1:0]  first_index;
    logic [COLUMN_BITS-1:0] column;

    assign first_index = {quad_south[0][j], COLUMN_BITS'(quad_column[0][j])};

    if (QUADS > 1) begin : g_node
      logic [METRIC_BITS-1:0] metric;
      logic [INDEX_BITS-1:0]  second_index;

      assign second_index = {quad_south[1][j], COLUMN_BITS'(4) + COLUMN_BITS'(quad_column[1][j])};

      compare_select u_node (
        .first_metric  (quad_metric[0][j]),
        .first_index   (first_index),
        .first_i       (quad_i[0][j]),
        .first_q       (quad_q[0][j]),
        .second_metric (quad_metric[1][j]),
        .second_index  (second_index),
        .second_i      (quad_i[1][j]),
        .second_q      (quad_q[1][j]),
        .metric        (metric),
        .index         (index),
        .winner_i      (symbol_i),
        .winner_q      (symbol_q)
      );
    end else begin : g_pass
      assign index = first_index;
      assign symbol_i = quad_i[0][j];
      assign symbol_q = quad_q[0][j];
    end

    // back to the tile index
    assign column = index[COLUMN_BITS-1:0];

    always_ff @(posedge level_clk[3]) begin
      winner_index[j] <= index[COLUMN_BITS] ? INDEX_BITS'(column) + INDEX_BITS'(COLUMNS) : INDEX_BITS'(column);
      winner_i[j] <= symbol_i;
      winner_q[j] <= symbol_q;
    end
  end

endmodule
