module tb_phase_tile;

  import dingo_pkg::*;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int STIMULUS_BITS = 232;
  localparam int EXPECTED_BITS = 169;
  localparam int REPORT_LIMIT = 10;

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
  logic [3:0]  scan_out;

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];

  phase_tile u_dut (
    .clk        (clk),
    .bc_valid   (bc_valid),
    .bc_start   (bc_start),
    .bc_end     (bc_end),
    .bc_flush   (bc_flush),
    .bc_i       (bc_i),
    .bc_q       (bc_q),
    .bc_phase   (bc_phase),
    .tile_index (tile_index),
    .tr_metric  (tr_metric),
    .tr_i       (tr_i),
    .tr_q       (tr_q),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string stimulus_file;
    string expected_file;
    int cycles;
    int passed;
    int failed;
    int word;
    logic [EXPECTED_BITS-1:0] want;
    logic [EXPECTED_BITS-2:0] have;

    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "need +stimulus=FILE +expected=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d out of range", cycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);

    passed = 0;
    failed = 0;

    // word c is loaded at edge c and leaves after edge c + TILE_DEPTH
    for (int edge_count = 0; edge_count < cycles + TILE_DEPTH + 1; edge_count++) begin
      if (edge_count < cycles) begin
        {bc_flush, bc_valid, bc_start, bc_end, tile_index, bc_phase, bc_q, bc_i} = stimulus[edge_count];
      end else begin
        {bc_flush, bc_valid, bc_start, bc_end, tile_index, bc_phase, bc_q, bc_i} = '0;
      end

      @(posedge clk);
      #2;

      word = edge_count - TILE_DEPTH;
      if (word >= 0 && word < cycles) begin
        want = expected[word];
        have = {tr_metric, tr_q, tr_i};
        if (want[EXPECTED_BITS-1]) begin
          if (have == want[EXPECTED_BITS-2:0] && scan_out == 4'b0) begin
            passed++;
          end else begin
            failed++;
            if (failed <= REPORT_LIMIT) begin
              $display("word %0d: metric %h i %h q %h, expected metric %h i %h q %h", word,
                       tr_metric, tr_i, tr_q, want[167:96], want[47:0], want[95:48]);
            end
          end
        end
      end
    end

    $display("phase_tile: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0) begin
      $fatal(1, "phase_tile mismatch");
    end
    $finish;
  end

endmodule
