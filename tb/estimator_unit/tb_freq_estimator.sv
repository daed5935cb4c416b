module tb_freq_estimator;
  import dingo_pkg::*;

  localparam int ROWS_PER_CASE = 19;
  localparam int MAX_CASES = 1024;
  localparam int LATEST_DONE = 241;
  localparam int TAIL = 300;
  localparam int ACTION_CANCEL = 1;
  localparam int ACTION_RESET = 2;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         word_valid;
  logic [3:0]   word_index;
  logic [63:0]  word_i;
  logic [63:0]  word_q;
  logic [255:0] pattern;
  logic         bypass;
  logic [19:0]  fixed_freq;
  logic         cancel;
  logic         done;
  logic [19:0]  freq;
  logic [19:0]  theta;
  logic [1:0]   quadrant;
  logic [19:0]  remainder;

  freq_estimator u_dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_index (word_index),
    .word_i     (word_i),
    .word_q     (word_q),
    .pattern    (pattern),
    .bypass     (bypass),
    .fixed_freq (fixed_freq),
    .cancel     (cancel),
    .done       (done),
    .freq       (freq),
    .theta      (theta),
    .quadrant   (quadrant),
    .remainder  (remainder)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic [255:0] vectors [1 + ROWS_PER_CASE * MAX_CASES];

  // current case
  int           case_index;
  int           case_count;
  int           burst_start;
  int           action;
  int           action_at;
  int           action_edge;
  int           reset_left;
  bit           case_bypass;
  logic [19:0]  case_fixed_freq;
  logic [255:0] case_pattern;
  logic [61:0]  expected;
  bit           expect_pending;
  bit           done_seen;
  bit           stopped;

  // results and counts
  int           edge_count;
  int           errors;
  int           done_count;
  int           cancel_before;
  int           cancel_after;
  int           reset_before;
  int           latency_first;
  int           latency_bypass;
  bit           held_valid;
  logic [61:0]  held;

  function automatic logic [61:0] outputs();
    return {remainder, quadrant, theta, freq};
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("case %0d cycle %0d: %s", case_index, edge_count - burst_start, message);
  endtask

  // outputs in the cycle after edge edge_count, which the top samples at the next edge
  task automatic check();
    int latency;
    latency = edge_count + 1 - burst_start;

    if (action != 0 && edge_count == action_edge) begin
      if (expect_pending) begin
        expect_pending = 1'b0;
        if (action == ACTION_CANCEL) begin
          cancel_before++;
        end else begin
          reset_before++;
        end
      end else if (action == ACTION_CANCEL) begin
        cancel_after++;
      end
    end

    if (done === 1'b1) begin
      done_count++;
      if (!expect_pending) begin
        fail("done with no estimate pending");
      end else begin
        if (latency > LATEST_DONE) begin
          fail($sformatf("done sampled %0d edges after the start", latency));
        end
        if (outputs() !== expected) begin
          fail($sformatf("F %h theta %h q0 %h r0 %h, expected F %h theta %h q0 %h r0 %h",
                         freq, theta, quadrant, remainder, expected[19:0],
                         expected[39:20], expected[41:40], expected[61:42]));
        end
        if (case_bypass) begin
          latency_bypass = latency > latency_bypass ? latency : latency_bypass;
        end else begin
          latency_first = latency > latency_first ? latency : latency_first;
        end
      end
      expect_pending = 1'b0;
      done_seen = 1'b1;
      held = outputs();
      held_valid = 1'b1;
    end else if (done !== 1'b0) begin
      fail("done is unknown");
    end else if (held_valid && outputs() !== held) begin
      fail("results changed without done");
    end

    if (expect_pending && latency > LATEST_DONE) begin
      fail("no done by the deadline");
      expect_pending = 1'b0;
    end
  endtask

  // sample and drive at the falling edge to stay clear of the gated clocks
  task automatic tick();
    @(posedge clk);
    edge_count++;
    @(negedge clk);
    check();
  endtask

  // inputs for the cycle after edge burst_start + t
  task automatic drive(input int t);
    bit action_now;
    action_now = action != 0 && t == action_at;

    cancel <= action_now && action == ACTION_CANCEL;
    if (action_now) begin
      action_edge = edge_count + 1;
      if (action == ACTION_RESET) begin
        reset_left = 3;
      end
    end
    reset <= reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end

    if (t < PREAMBLE_WORDS && !stopped && !(action_now && action == ACTION_RESET)) begin
      word_valid <= 1'b1;
      word_index <= 4'(t);
      word_i <= vectors[1 + ROWS_PER_CASE * case_index + 2 + t][63:0];
      word_q <= vectors[1 + ROWS_PER_CASE * case_index + 2 + t][127:64];
    end else begin
      word_valid <= 1'b0;
      word_index <= 4'(edge_count);
      word_i <= ~word_i;
      word_q <= {word_q[62:0], word_q[63]};
    end

    // parameters are only promised from the cycle after word 0 until done
    if (t >= 1 && !stopped && !done_seen) begin
      pattern <= case_pattern;
      bypass <= case_bypass;
      fixed_freq <= case_fixed_freq;
    end else begin
      pattern <= ~case_pattern;
      bypass <= !case_bypass;
      fixed_freq <= ~case_fixed_freq;
    end

    if (action_now) begin
      stopped = 1'b1;
    end
  endtask

  initial begin
    string path;
    logic [255:0] header;
    int span;

    errors = 0;
    edge_count = 0;
    burst_start = 0;
    action = 0;
    held_valid = 1'b0;
    expect_pending = 1'b0;
    reset_left = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no vector file, give +vectors=FILE");
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[0]) || vectors[0] == 0 || vectors[0] > 256'(MAX_CASES)) begin
      $fatal(1, "vector file %s holds no cases", path);
    end
    case_count = int'(vectors[0]);

    scan_en = 1'b0;
    reset = 1'b1;
    cancel = 1'b0;
    word_valid = 1'b0;
    word_index = '0;
    word_i = '0;
    word_q = '0;
    pattern = '0;
    bypass = 1'b0;
    fixed_freq = '0;
    repeat (4) begin
      @(posedge clk);
    end
    @(negedge clk);
    reset <= 1'b0;

    for (case_index = 0; case_index < case_count; case_index++) begin
      header = vectors[1 + ROWS_PER_CASE * case_index];
      case_bypass = header[16];
      case_fixed_freq = header[36:17];
      case_pattern = vectors[1 + ROWS_PER_CASE * case_index + 1];
      expected = vectors[1 + ROWS_PER_CASE * case_index + 18][61:0];
      if (case_index + 1 < case_count) begin
        span = int'(vectors[1 + ROWS_PER_CASE * (case_index + 1)][15:0]);
      end else begin
        span = TAIL;
      end
      if (span < 256) begin
        $fatal(1, "case %0d follows after %0d cycles", case_index + 1, span);
      end

      for (int t = 0; t < span; t++) begin
        tick();
        if (t == 0) begin
          burst_start = edge_count;
          action = int'(header[54:53]);
          action_at = int'(header[52:37]);
          expect_pending = 1'b1;
          done_seen = 1'b0;
          stopped = 1'b0;
        end
        drive(t);
      end
    end

    $display("estimator_unit: %0d cases, %0d done, cancels %0d before and %0d after done, %0d resets",
             case_count, done_count, cancel_before, cancel_after, reset_before);
    $display("estimator_unit: latest done %0d edges after the start (first pass), %0d (bypass)",
             latency_first, latency_bypass);
    if (errors != 0) begin
      $fatal(1, "estimator_unit: FAIL, %0d errors", errors);
    end
    $display("estimator_unit: PASS");
    $finish;
  end

endmodule
