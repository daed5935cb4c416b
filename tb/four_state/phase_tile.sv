`timescale 1ns/1ps

module phase_tile_four_state;

  localparam real PERIOD = 0.8889;
  localparam int FLUSH_EDGES = 24;
  localparam int OUTPUT_DELAY = 8;
  localparam int SEGMENTS = 3;
  localparam int SEGMENT_WORDS [SEGMENTS] = '{16, 40, 17};
  localparam int GAP = 5;
  localparam int EDGES = 200;

  logic        clk;
  logic        bc_valid;
  logic        bc_start;
  logic        bc_end;
  logic        bc_flush;
  logic [63:0] bc_i;
  logic [63:0] bc_q;
  logic [95:0] bc_phase;
  logic [3:0]  tile_index;
  logic [71:0] tr_metric;
  logic [47:0] tr_i;
  logic [47:0] tr_q;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  phase_tile dut (.*);

  int edge_number = -1;

  initial begin : clocks
    clk = 0;
    for (int c = 0; c <= EDGES; c++) begin
      #((c + 0.5) * PERIOD - $realtime);
      clk = 1;
      edge_number = c;
      #((c + 1) * PERIOD - $realtime);
      clk = 0;
    end
  end

  // segments back to back after the flush, one word with bc_valid low between them
  bit valid_edge [EDGES + 1];

  initial begin : stimulus
    int next_edge;
    int segment;
    int word;

    next_edge = FLUSH_EDGES + GAP;
    segment = 0;
    word = 0;
    bc_valid = 0;
    bc_start = 0;
    bc_end = 0;
    bc_flush = 1;
    bc_i = '0;
    bc_q = '0;
    bc_phase = '0;
    tile_index = 4'd3;
    scan_en = 0;
    scan_in = '0;

    forever begin
      @(negedge clk);
      bc_flush = edge_number + 1 < FLUSH_EDGES;
      bc_valid = 0;
      bc_start = 0;
      bc_end = 0;
      if (segment < SEGMENTS && edge_number + 1 >= next_edge) begin
        bc_valid = 1;
        bc_start = word == 0;
        bc_end = word == SEGMENT_WORDS[segment] - 1;
        valid_edge[edge_number + 1] = 1;
        if (++word == SEGMENT_WORDS[segment]) begin
          word = 0;
          segment++;
          next_edge = edge_number + 3;
        end
      end
      bc_i = {$urandom, $urandom};
      bc_q = {$urandom, $urandom};
      bc_phase = {$urandom, $urandom, $urandom};
    end
  end

  // tr_* of each valid word, after edge c + 8 for the word loaded at edge c
  int checked = 0;
  int unknown = 0;
  int shown = 0;

  initial begin : check
    forever begin
      @(negedge clk);
      if (edge_number >= OUTPUT_DELAY && valid_edge[edge_number - OUTPUT_DELAY]) begin
        checked++;
        if ($isunknown({tr_metric, tr_i, tr_q})) begin
          unknown++;
          if (shown++ < 10)
            $display("word loaded at edge %0d: tr_metric %h, tr_i %h, tr_q %h", edge_number - OUTPUT_DELAY,
                     tr_metric, tr_i, tr_q);
        end
      end
      if (edge_number == EDGES)
        break;
    end

    $display("flush before edge %0d, %0d valid words checked, %0d with X or Z on tr_*", FLUSH_EDGES,
             checked, unknown);
    if (unknown > 0 || checked == 0)
      $error("FOUR-STATE FAIL");
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
