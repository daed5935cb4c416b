module dingo_cpr
  import dingo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        eq_valid,
  input  logic        eq_start,
  input  logic        eq_end,
  input  logic [63:0] eq_i,
  input  logic [63:0] eq_q,

  output logic        dm_valid,
  output logic        dm_start,
  output logic        dm_end,
  output logic        dm_abort,
  output logic [47:0] dm_i,
  output logic [47:0] dm_q,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FRAME_STAGES = TILE_DEPTH + SELECT_DEPTH + 1;
  localparam int TILE_CHAINS = 4 * NUM_TILES;
  localparam int TOP_CHAINS = 15;

  // resets
  logic core_reset;
  logic axi_reset;
  logic flush_request;

  reset_control u_reset_control (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .core_reset (core_reset),
    .axi_reset  (axi_reset),
    .flush      (flush_request)
  );

  // register file
  logic         ctrl_enable;
  logic         ctrl_bypass;
  logic [19:0]  fixed_freq;
  logic [255:0] pattern;
  logic [3:0]   clear_request;
  logic [31:0]  bursts_in;
  logic [31:0]  bursts_out;
  logic [31:0]  dropped;
  logic [31:0]  aborted;
  logic [19:0]  last_freq;
  logic [19:0]  last_theta;
  logic [1:0]   last_quadrant;

  reg_file u_reg_file (
    .axi_clk       (axi_clk),
    .axi_reset     (axi_reset),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .core_reset    (core_reset),
    .bursts_in     (bursts_in),
    .bursts_out    (bursts_out),
    .dropped       (dropped),
    .aborted       (aborted),
    .last_freq     (last_freq),
    .last_theta    (last_theta),
    .last_quadrant (last_quadrant),
    .ctrl_enable   (ctrl_enable),
    .ctrl_bypass   (ctrl_bypass),
    .fixed_freq    (fixed_freq),
    .pattern       (pattern),
    .clear_request (clear_request)
  );

  // input stage
  logic [63:0] word_i;
  logic [63:0] word_q;
  logic        store;
  logic        preamble_valid;
  logic [3:0]  preamble_index;
  logic        burst_open;
  logic        burst_complete;
  logic        burst_cut;
  logic        burst_drop;
  logic        count_attempt;
  logic        count_dropped;
  logic        count_aborted;
  logic        count_delivered;

  input_stage u_input_stage (
    .clk            (clk),
    .reset          (core_reset),
    .eq_valid       (eq_valid),
    .eq_start       (eq_start),
    .eq_end         (eq_end),
    .eq_i           (eq_i),
    .eq_q           (eq_q),
    .enable         (ctrl_enable),
    .word_i         (word_i),
    .word_q         (word_q),
    .store          (store),
    .preamble_valid (preamble_valid),
    .preamble_index (preamble_index),
    .burst_open     (burst_open),
    .burst_complete (burst_complete),
    .burst_cut      (burst_cut),
    .burst_drop     (burst_drop),
    .count_attempt  (count_attempt),
    .count_dropped  (count_dropped),
    .count_aborted  (count_aborted)
  );

  status_counters u_status_counters (
    .clk             (clk),
    .reset           (core_reset),
    .count_attempt   (count_attempt),
    .count_delivered (count_delivered),
    .count_dropped   (count_dropped),
    .count_aborted   (count_aborted),
    .clear_request   (clear_request),
    .bursts_in       (bursts_in),
    .bursts_out      (bursts_out),
    .dropped         (dropped),
    .aborted         (aborted)
  );

  // burst parameters and estimator
  logic [255:0] burst_pattern;
  logic         burst_bypass;
  logic [19:0]  burst_fixed_freq;
  logic         estimate_done;
  logic [19:0]  estimate_freq;
  logic [19:0]  estimate_theta;
  logic [1:0]   estimate_quadrant;
  logic [19:0]  estimate_remainder;
  logic [19:0]  seed_remainder;

  parameter_latch u_parameter_latch (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .load             (burst_open),
    .pattern          (pattern),
    .bypass           (ctrl_bypass),
    .fixed_freq       (fixed_freq),
    .burst_pattern    (burst_pattern),
    .burst_bypass     (burst_bypass),
    .burst_fixed_freq (burst_fixed_freq)
  );

  freq_estimator u_freq_estimator (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .word_valid (preamble_valid),
    .word_index (preamble_index),
    .word_i     (word_i),
    .word_q     (word_q),
    .pattern    (burst_pattern),
    .bypass     (burst_bypass),
    .fixed_freq (burst_fixed_freq),
    .cancel     (burst_drop),
    .done       (estimate_done),
    .freq       (estimate_freq),
    .theta      (estimate_theta),
    .quadrant   (estimate_quadrant),
    .remainder  (estimate_remainder)
  );

  estimate_registers u_estimate_registers (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .done           (estimate_done),
    .freq           (estimate_freq),
    .theta          (estimate_theta),
    .quadrant       (estimate_quadrant),
    .remainder      (estimate_remainder),
    .last_freq      (last_freq),
    .last_theta     (last_theta),
    .last_quadrant  (last_quadrant),
    .seed_remainder (seed_remainder)
  );

  // buffer, descriptors and sequencer
  logic [8:0]       word_time;
  logic [1:0]       slot_valid;
  logic [1:0][8:0]  slot_start;
  logic [1:0]       slot_closed;
  logic [1:0][8:0]  slot_end;
  logic [1:0]       slot_cut;
  logic             release_valid;
  logic             release_slot;
  logic             word_due;
  logic             burst_first;
  logic [63:0]      read_i;
  logic [63:0]      read_q;
  logic             read_valid;
  logic             read_first;
  logic             read_last;
  logic             read_cut;
  logic             read_segment_start;
  logic             read_segment_end;
  logic             read_preamble;
  logic             read_payload_first;

  burst_buffer u_burst_buffer (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .store       (store),
    .store_i     (word_i),
    .store_q     (word_q),
    .read_wanted (|slot_valid),
    .word_due    (word_due),
    .word_time   (word_time),
    .read_i      (read_i),
    .read_q      (read_q)
  );

  burst_descriptors u_burst_descriptors (
    .clk            (clk),
    .reset          (core_reset),
    .word_time      (word_time),
    .burst_open     (burst_open),
    .burst_complete (burst_complete),
    .burst_cut      (burst_cut),
    .burst_drop     (burst_drop),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .slot_valid     (slot_valid),
    .slot_start     (slot_start),
    .slot_closed    (slot_closed),
    .slot_end       (slot_end),
    .slot_cut       (slot_cut)
  );

  output_sequencer u_output_sequencer (
    .clk                (clk),
    .reset              (core_reset),
    .word_time          (word_time),
    .slot_valid         (slot_valid),
    .slot_start         (slot_start),
    .slot_closed        (slot_closed),
    .slot_end           (slot_end),
    .slot_cut           (slot_cut),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .word_due           (word_due),
    .burst_first        (burst_first),
    .read_valid         (read_valid),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_cut           (read_cut),
    .read_segment_start (read_segment_start),
    .read_segment_end   (read_segment_end),
    .read_preamble      (read_preamble),
    .read_payload_first (read_payload_first)
  );

  // phases
  logic [SYMBOLS-1:0][PHASE_BITS-1:0] read_phase;
  logic [1:0]                         burst_quadrant;

  phase_accumulator u_phase_accumulator (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .seed_done      (estimate_done),
    .burst_first    (burst_first),
    .read_valid     (read_valid),
    .seed_freq      (last_freq),
    .seed_remainder (seed_remainder),
    .seed_quadrant  (last_quadrant),
    .phase          (read_phase),
    .quadrant       (burst_quadrant)
  );

  // broadcast to the tiles
  logic        bc_valid;
  logic        bc_start;
  logic        bc_end;
  logic        bc_flush;
  logic [63:0] bc_i;
  logic [63:0] bc_q;
  logic [95:0] bc_phase;

  broadcast u_broadcast (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .flush_request      (flush_request),
    .read_valid         (read_valid),
    .read_segment_start (read_segment_start),
    .read_segment_end   (read_segment_end),
    .read_i             (read_i),
    .read_q             (read_q),
    .read_phase         (read_phase),
    .bc_valid           (bc_valid),
    .bc_start           (bc_start),
    .bc_end             (bc_end),
    .bc_flush           (bc_flush),
    .bc_i               (bc_i),
    .bc_q               (bc_q),
    .bc_phase           (bc_phase)
  );

  // tiles, with their scan chains threaded onto the top chains
  logic [NUM_TILES-1:0][SYMBOLS-1:0][METRIC_BITS-1:0] tile_metric;
  logic [NUM_TILES-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    tile_i;
  logic [NUM_TILES-1:0][SYMBOLS-1:0][OUT_BITS-1:0]    tile_q;
  logic [TILE_CHAINS-1:0]                             chain_in;
  logic [TILE_CHAINS-1:0]                             chain_out;

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    phase_tile u_tile (
      .clk        (clk),
      .bc_valid   (bc_valid),
      .bc_start   (bc_start),
      .bc_end     (bc_end),
      .bc_flush   (bc_flush),
      .bc_i       (bc_i),
      .bc_q       (bc_q),
      .bc_phase   (bc_phase),
      .tile_index (INDEX_BITS'(k)),
      .tr_metric  (tile_metric[k]),
      .tr_i       (tile_i[k]),
      .tr_q       (tile_q[k]),
      .scan_en    (scan_en),
      .scan_in    (chain_in[4*k +: 4]),
      .scan_out   (chain_out[4*k +: 4])
    );
  end

  // tile chain g follows chain g - 15 on top chain 1 + (g mod 15)
  for (genvar g = 0; g < TILE_CHAINS; g++) begin : g_chain
    if (g < TOP_CHAINS) begin : g_head
      assign chain_in[g] = scan_in[1 + g];
    end else begin : g_link
      assign chain_in[g] = chain_out[g - TOP_CHAINS];
    end
  end

  for (genvar c = 0; c < TOP_CHAINS; c++) begin : g_scan_out
    localparam int LAST = c + TOP_CHAINS * ((TILE_CHAINS - 1 - c) / TOP_CHAINS);

    assign scan_out[1 + c] = chain_out[LAST];
  end

  assign scan_out[0] = 1'b0;

  // framing beside the tiles
  logic [FRAME_STAGES-1:0] stage_valid;
  logic                    unwrap_first;
  logic                    unwrap_preamble;
  logic                    unwrap_payload_first;
  logic [1:0]              unwrap_quadrant;
  logic                    output_first;
  logic                    output_last;
  logic                    output_cut;

  framing_line u_framing_line (
    .clk                  (clk),
    .reset                (core_reset),
    .valid                (read_valid),
    .first                (read_first),
    .last                 (read_last),
    .cut                  (read_cut),
    .preamble             (read_preamble),
    .payload_first        (read_payload_first),
    .quadrant             (burst_quadrant),
    .stage_valid          (stage_valid),
    .unwrap_first         (unwrap_first),
    .unwrap_preamble      (unwrap_preamble),
    .unwrap_payload_first (unwrap_payload_first),
    .unwrap_quadrant      (unwrap_quadrant),
    .output_first         (output_first),
    .output_last          (output_last),
    .output_cut           (output_cut)
  );

  // selection, unwrap and output
  logic [SYMBOLS-1:0][INDEX_BITS-1:0] winner_index;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]   winner_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]   winner_q;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]   symbol_i;
  logic [SYMBOLS-1:0][OUT_BITS-1:0]   symbol_q;

  phase_select u_phase_select (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .level_valid  (stage_valid[TILE_DEPTH+4:TILE_DEPTH+1]),
    .tile_metric  (tile_metric),
    .tile_i       (tile_i),
    .tile_q       (tile_q),
    .winner_index (winner_index),
    .winner_i     (winner_i),
    .winner_q     (winner_q)
  );

  unwrap u_unwrap (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .valid          (stage_valid[FRAME_STAGES-2]),
    .first          (unwrap_first),
    .preamble       (unwrap_preamble),
    .payload_first  (unwrap_payload_first),
    .start_quadrant (unwrap_quadrant),
    .winner_index   (winner_index),
    .winner_i       (winner_i),
    .winner_q       (winner_q),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q)
  );

  output_stage u_output_stage (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .valid     (stage_valid[FRAME_STAGES-1]),
    .first     (output_first),
    .last      (output_last),
    .cut       (output_cut),
    .symbol_i  (symbol_i),
    .symbol_q  (symbol_q),
    .dm_valid  (dm_valid),
    .dm_start  (dm_start),
    .dm_end    (dm_end),
    .dm_abort  (dm_abort),
    .dm_i      (dm_i),
    .dm_q      (dm_q),
    .delivered (count_delivered)
  );

endmodule
