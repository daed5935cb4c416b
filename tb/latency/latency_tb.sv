`timescale 1ns/1ps

module latency_tb;

  import dingo_pkg::*;

  parameter int LIMIT = 8;

  localparam real PERIOD = 0.8889;
  localparam int RESET_EDGES = 10;
  localparam int NONE = -1;

  // burst and probes, which need only fall inside the payload
  localparam int START_EDGE = 40;
  localparam int BURST_WORDS = 240;
  localparam int TILE_OUT_OFFSET = 267;
  localparam int FIRST_WORD = 20;
  localparam int WORD_STEP = 12;
  localparam int END_EDGE = START_EDGE + TILE_OUT_OFFSET + BURST_WORDS + 40;

  // ports
  logic        clk;
  logic        rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        eq_valid;
  logic        eq_start;
  logic        eq_end;
  logic [63:0] eq_i;
  logic [63:0] eq_q;
  logic        dm_valid;
  logic        dm_start;
  logic        dm_end;
  logic        dm_abort;
  logic [47:0] dm_i;
  logic [47:0] dm_q;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [7:0]  axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dingo_cpr dut (.*);

  // probe values
  // the burst carries zero symbols, so every tile ties and dm_* stays zero in
  // any quadrant. A forced word with metric 0 wins and stays nonzero when turned.
  localparam logic [SYMBOLS-1:0][OUT_BITS-1:0]    PROBE_I = {SYMBOLS{OUT_BITS'(8)}};
  localparam logic [SYMBOLS-1:0][OUT_BITS-1:0]    PROBE_Q = {SYMBOLS{OUT_BITS'(24)}};
  localparam logic [SYMBOLS-1:0][METRIC_BITS-1:0] PROBE_METRIC = '0;

  int probe_tile = NONE;
  int edge_number = -1;
  bit write_accepted = 0;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_probe
    always @(probe_tile) begin
      if (probe_tile == t) begin
        force dut.g_tile[t].u_tile.s8_metric = PROBE_METRIC;
        force dut.g_tile[t].u_tile.s8_i = PROBE_I;
        force dut.g_tile[t].u_tile.s8_q = PROBE_Q;
      end else begin
        release dut.g_tile[t].u_tile.s8_metric;
        release dut.g_tile[t].u_tile.s8_i;
        release dut.g_tile[t].u_tile.s8_q;
      end
    end
  end

  // clocks, axi_clk rising with every even edge of clk
  initial begin : clocks
    clk = 0;
    axi_clk = 0;
    for (int c = 0; c <= END_EDGE; c++) begin
      #((c + 0.5) * PERIOD - $realtime);
      if (c % 2 == 0)
        write_accepted = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
      clk = 1;
      axi_clk = (c % 2 == 0);
      edge_number = c;
      #((c + 1) * PERIOD - $realtime);
      clk = 0;
    end
  end

  // stimulus, applied at the falling edge before the edge that samples it
  initial begin : stimulus
    rst_n = 0;
    axi_rst_n = 0;
    eq_valid = 0;
    eq_start = 0;
    eq_end = 0;
    eq_i = '0;
    eq_q = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 1;
    scan_en = 0;
    scan_in = '0;

    forever begin
      @(negedge clk);
      rst_n = edge_number + 1 >= RESET_EDGES;
      axi_rst_n = edge_number + 1 >= RESET_EDGES;

      // CTRL.ENABLE
      if (write_accepted) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
      end else if (edge_number == RESET_EDGES + 8) begin
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_awaddr = 8'h00;
        axi_wdata = 32'h1;
        axi_wstrb = 4'hf;
      end

      eq_valid = edge_number + 1 >= START_EDGE && edge_number + 1 < START_EDGE + BURST_WORDS;
      eq_start = edge_number + 1 == START_EDGE;
      eq_end = edge_number + 1 == START_EDGE + BURST_WORDS - 1;
    end
  end

  // probes and measurement
  int probe_edge [NUM_TILES];
  int found_edge [NUM_TILES];
  int active = NONE;
  int start_edge = NONE;
  int marked_words = 0;
  int worst = 0;
  bit failed = 0;

  initial begin : measure
    foreach (probe_edge[t]) begin
      probe_edge[t] = START_EDGE + TILE_OUT_OFFSET + FIRST_WORD + WORD_STEP * t;
      found_edge[t] = NONE;
    end

    forever begin
      @(negedge clk);

      // dm_* shows the output of the edge just passed
      if (dm_start && start_edge == NONE)
        start_edge = edge_number;
      if (dm_valid && (dm_i != '0 || dm_q != '0)) begin
        marked_words++;
        if (active != NONE && found_edge[active] == NONE)
          found_edge[active] = edge_number;
      end

      // a released variable keeps the forced value until its next
      // assignment, so the probe stands in the register as if loaded at
      // the probe edge and leaves at the next one
      for (int t = 0; t < NUM_TILES; t++) begin
        if (edge_number == probe_edge[t]) begin
          active = t;
          probe_tile = t;
          #(PERIOD / 4);
          probe_tile = NONE;
        end
      end

      if (edge_number == END_EDGE)
        break;
    end

    for (int t = 0; t < NUM_TILES; t++) begin
      if (found_edge[t] == NONE) begin
        $display("tile %0d: forced word at edge %0d never reached dm_*", t, probe_edge[t]);
        failed = 1;
      end else begin
        $display("tile %0d: loaded at edge %0d, on dm_* after edge %0d, %0d cycles", t,
                 probe_edge[t], found_edge[t], found_edge[t] - probe_edge[t]);
        if (found_edge[t] - probe_edge[t] > worst)
          worst = found_edge[t] - probe_edge[t];
      end
    end
    if (marked_words != NUM_TILES)
      $display("%0d marked words on dm_*, expected %0d", marked_words, NUM_TILES);
    if (start_edge != NONE)
      $display("eq_start sampled at edge %0d, dm_start after edge %0d", START_EDGE, start_edge);
    else begin
      $display("no burst reached dm_*");
      failed = 1;
    end

    $display("FIGURE tile_to_port_cycles %0d", worst);
    if (failed || worst > LIMIT)
      $error("LATENCY FAIL: %0d cycles from a tile output register to dm_*, limit %0d", worst, LIMIT);
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
