`timescale 1ns/1ps

module phase_tile_tb;
  import dingo_pkg::*;

  localparam int MAX_WORDS = 8192;
  localparam int WINDOW_BEFORE = 16;
  localparam int WINDOW_AFTER = 15;
  localparam int SHOWN_FAULTS = 10;

  // ports
  logic                  clk;
  logic                  bc_valid;
  logic                  bc_start;
  logic                  bc_end;
  logic                  bc_flush;
  logic [63:0]           bc_i;
  logic [63:0]           bc_q;
  logic [95:0]           bc_phase;
  logic [INDEX_BITS-1:0] tile_index;
  logic [71:0]           tr_metric;
  logic [47:0]           tr_i;
  logic [47:0]           tr_q;
  logic                  scan_en;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;

  phase_tile dut (.*);

  // stimulus
  bit          word_valid [MAX_WORDS];
  bit          word_start [MAX_WORDS];
  bit          word_end [MAX_WORDS];
  bit          word_flush [MAX_WORDS];
  logic [63:0] word_i [MAX_WORDS];
  logic [63:0] word_q [MAX_WORDS];
  logic [95:0] word_phase [MAX_WORDS];
  int          words = 0;

  // expectations
  bit          reached [MAX_WORDS];
  bit          check_rotated [MAX_WORDS];
  bit          check_metric [MAX_WORDS];
  bit          check_bound [MAX_WORDS];
  logic [47:0] want_i [MAX_WORDS];
  logic [47:0] want_q [MAX_WORDS];
  logic [71:0] want_metric [MAX_WORDS];
  int          distance [MAX_WORDS * SYMBOLS];
  int          bound [MAX_WORDS * SYMBOLS];

  // run state
  real         period_ns = 0.8889;
  int          seed = 1;
  int          index = 0;
  int          run_words = 4000;
  int          segments_clean = 0;
  int          flushes = 0;
  int          compared_rotated = 0;
  int          compared_metric = 0;
  int          compared_bound = 0;
  int          mismatches = 0;
  int          setup_errors = 0;
  int          test_phase = 0;
  int          sine_table [257];
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  // segment being generated
  int          data_mode = 0;
  int          segment_symbol = 0;
  int          phase_start = 0;
  int          phase_step = 0;
  int          residual = 0;
  int          noise = 0;

  // random source, xorshift64*
  function automatic int unsigned random_below(int unsigned count);
    longint unsigned mixed;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    mixed = random_state * 64'h2545f4914f6cdd1d;
    return int'(mixed[63:32] % count);
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  // tile arithmetic
  function automatic int floor_divide(int numerator, int divisor);
    if (numerator >= 0)
      return numerator / divisor;
    return -((-numerator + divisor - 1) / divisor);
  endfunction

  function automatic int modulo(int value, int divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  function automatic void coefficients(input int angle, output int cosine, output int sine);
    int offset;
    offset = angle % 256;
    case (angle / 256)
      0: begin cosine = sine_table[256 - offset]; sine = sine_table[offset]; end
      1: begin cosine = -sine_table[offset]; sine = sine_table[256 - offset]; end
      2: begin cosine = -sine_table[256 - offset]; sine = -sine_table[offset]; end
      default: begin cosine = sine_table[offset]; sine = -sine_table[256 - offset]; end
    endcase
  endfunction

  function automatic int saturate(int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  function automatic int grid_error(int value);
    return modulo(value, 16) - 8;
  endfunction

  task automatic set_tables();
    for (int offset = 0; offset <= 256; offset++)
      sine_table[offset] = $rtoi($floor(256.0 * $sin(3.14159265358979 * offset / 512.0) + 0.5));
    test_phase = modulo(floor_divide((2 * index - NUM_TILES) * 1024 + NUM_TILES, 2 * NUM_TILES), 4096);
  endtask

  // word generation
  function automatic logic [7:0] channel_value(real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return 8'(rounded);
  endfunction

  task automatic new_segment_data();
    int pick;
    pick = random_between(0, 9);
    data_mode = pick < 7 ? 0 : (pick < 9 ? 1 : 2);
    segment_symbol = 0;
    phase_start = random_between(0, 4095);
    phase_step = random_between(-40, 40);
    residual = random_between(-600, 600);
    noise = random_between(0, 6);
  endtask

  task automatic put(bit valid, bit start, bit last, bit flush);
    int   grid [4] = '{-96, -32, 32, 96};
    int   phase;
    int   x;
    int   y;
    real  angle;
    logic [7:0] symbol_i;
    logic [7:0] symbol_q;

    word_valid[words] = valid;
    word_start[words] = start;
    word_end[words] = last;
    word_flush[words] = flush;
    for (int j = 0; j < SYMBOLS; j++) begin
      phase = random_between(0, 4095);
      symbol_i = 8'(random_below(256));
      symbol_q = 8'(random_below(256));
      if (valid && data_mode == 0) begin
        phase = modulo(phase_start + segment_symbol * phase_step, 4096);
        angle = 2.0 * 3.14159265358979 * (phase + residual) / 4096.0;
        x = grid[random_below(4)];
        y = grid[random_below(4)];
        symbol_i = channel_value(x * $cos(angle) - y * $sin(angle) + random_between(-noise, noise));
        symbol_q = channel_value(x * $sin(angle) + y * $cos(angle) + random_between(-noise, noise));
      end else if (valid && data_mode == 2) begin
        symbol_i = random_below(2) ? 8'h80 : 8'h7f;
        symbol_q = random_below(2) ? 8'h80 : 8'h7f;
      end
      if (valid)
        segment_symbol++;
      word_i[words][8*j +: 8] = symbol_i;
      word_q[words][8*j +: 8] = symbol_q;
      word_phase[words][12*j +: 12] = 12'(phase);
    end
    words++;
  endtask

  task automatic generate_words();
    int  flush_left = 0;
    int  segment_left = 0;
    int  gap_left = 0;
    int  pick;
    bit  first = 0;
    bit  abandon = 0;

    // power-up flush
    for (int w = 0; w < 12; w++)
      put(0, 0, 0, 1);

    while (words < run_words - 40) begin
      if (flush_left == 0 && random_below(1000) < 8) begin
        pick = random_between(0, 9);
        flush_left = pick < 4 ? random_between(1, 3) : (pick < 8 ? random_between(4, 12) : random_between(13, 25));
        abandon = random_below(2);
        flushes++;
      end

      // flush words, mostly valid and with any framing
      if (flush_left > 0) begin
        put(random_below(8) != 0, random_below(6) == 0, random_below(6) == 0, 1);
        flush_left--;
        if (flush_left == 0 && abandon)
          segment_left = 0;
        continue;
      end

      if (segment_left > 0) begin
        // a second start inside a segment opens a new one
        if (!first && random_below(200) == 0) begin
          new_segment_data();
          segment_left = random_between(1, 40);
          first = 1;
        end
        put(1, first, segment_left == 1, 0);
        first = 0;
        segment_left--;
        if (segment_left == 0) begin
          pick = random_between(0, 19);
          gap_left = pick < 6 ? 0 : (pick < 10 ? 1 : (pick < 18 ? random_between(2, 8) : random_between(20, 40)));
        end
        continue;
      end

      if (gap_left > 0) begin
        put(0, 0, 0, 0);
        gap_left--;
        continue;
      end

      pick = random_between(0, 99);
      segment_left = pick < 8 ? 1 : (pick < 25 ? random_between(2, 4) : (pick < 65 ? random_between(5, 20) : random_between(21, 64)));
      first = 1;
      new_segment_data();
    end

    // idle tail, so the last words leave
    while (words < run_words)
      put(0, 0, 0, 0);
  endtask

  // expected outputs
  task automatic expect_words();
    int cosine;
    int sine;
    int angle;
    int symbol_i;
    int symbol_q;
    int rotated_i;
    int rotated_q;
    int error_i;
    int error_q;
    int open;
    int first;
    int low;
    int high;
    int total;
    int last_flush;
    bit clean;

    // rotation, rounding and distance
    for (int w = 0; w < words; w++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        angle = modulo(int'(word_phase[w][12*j +: 12]) + test_phase, 4096) / 4;
        coefficients(angle, cosine, sine);
        symbol_i = int'($signed(word_i[w][8*j +: 8]));
        symbol_q = int'($signed(word_q[w][8*j +: 8]));
        rotated_i = saturate((symbol_i * cosine + symbol_q * sine + 512) >>> 10);
        rotated_q = saturate((symbol_q * cosine - symbol_i * sine + 512) >>> 10);
        want_i[w][6*j +: 6] = 6'(rotated_i);
        want_q[w][6*j +: 6] = 6'(rotated_q);
        error_i = grid_error(rotated_i);
        error_q = grid_error(rotated_q);
        distance[SYMBOLS*w + j] = error_i * error_i + error_q * error_q > 63 ? 63 : error_i * error_i + error_q * error_q;
      end
    end

    // words held or loaded by a flush
    for (int w = 0; w < words; w++) begin
      if (word_flush[w]) begin
        for (int back = 0; back <= TILE_DEPTH; back++)
          if (w - back >= 0)
            reached[w - back] = 1;
      end
    end

    for (int w = 0; w < words; w++) begin
      check_rotated[w] = word_valid[w] && !reached[w];
      check_metric[w] = 0;
      check_bound[w] = 0;
    end

    // window segments wholly outside every reach
    open = 0;
    first = 0;
    for (int w = 0; w < words; w++) begin
      if (!word_valid[w]) begin
        open = 0;
        continue;
      end
      if (word_start[w]) begin
        open = 1;
        first = w;
      end
      if (!open || !word_end[w])
        continue;
      open = 0;

      clean = 1;
      for (int v = first; v <= w; v++)
        if (reached[v])
          clean = 0;
      if (!clean)
        continue;
      segments_clean++;

      low = SYMBOLS * first;
      high = SYMBOLS * (w + 1) - 1;
      for (int n = low; n <= high; n++) begin
        total = 0;
        for (int m = n - WINDOW_BEFORE; m <= n + WINDOW_AFTER; m++)
          if (m >= low && m <= high)
            total += distance[m];
        want_metric[n / SYMBOLS][METRIC_BITS*(n % SYMBOLS) +: METRIC_BITS] = METRIC_BITS'(total >> 2);
      end
      for (int v = first; v <= w; v++)
        check_metric[v] = 1;
    end

    // other words, bounded by the words since the last flush
    last_flush = -1;
    for (int w = 0; w < words; w++) begin
      if (word_flush[w])
        last_flush = w;
      if (!word_valid[w] || reached[w] || check_metric[w])
        continue;
      check_bound[w] = 1;
      for (int n = SYMBOLS * w; n < SYMBOLS * (w + 1); n++) begin
        total = 0;
        for (int m = n - WINDOW_BEFORE; m <= n + WINDOW_AFTER; m++)
          if (m >= 0 && m / SYMBOLS > last_flush && m / SYMBOLS < words && word_valid[m / SYMBOLS])
            total += distance[m];
        bound[n] = total >> 2;
      end
    end
  endtask

  // drive and compare
  task automatic drive(int w);
    if (w < words) begin
      bc_valid = word_valid[w];
      bc_start = word_start[w];
      bc_end = word_end[w];
      bc_flush = word_flush[w];
      bc_i = word_i[w];
      bc_q = word_q[w];
      bc_phase = word_phase[w];
    end else begin
      bc_valid = 0;
      bc_start = 0;
      bc_end = 0;
      bc_flush = 0;
      bc_i = '0;
      bc_q = '0;
      bc_phase = '0;
    end
  endtask

  task automatic fault(int w, string text);
    mismatches++;
    if (mismatches <= SHOWN_FAULTS)
      $display("word %0d: %s", w, text);
  endtask

  task automatic compare(int w);
    if (w < 0 || w >= words)
      return;
    if (check_rotated[w]) begin
      compared_rotated++;
      for (int j = 0; j < SYMBOLS; j++) begin
        if (tr_i[6*j +: 6] !== want_i[w][6*j +: 6] || tr_q[6*j +: 6] !== want_q[w][6*j +: 6])
          fault(w, $sformatf("symbol %0d rotated to (%0d, %0d), expected (%0d, %0d)", j,
                             $signed(tr_i[6*j +: 6]), $signed(tr_q[6*j +: 6]),
                             $signed(want_i[w][6*j +: 6]), $signed(want_q[w][6*j +: 6])));
      end
    end
    if (check_metric[w]) begin
      compared_metric++;
      for (int j = 0; j < SYMBOLS; j++) begin
        if (tr_metric[METRIC_BITS*j +: METRIC_BITS] !== want_metric[w][METRIC_BITS*j +: METRIC_BITS])
          fault(w, $sformatf("symbol %0d metric %0d, expected %0d", j,
                             tr_metric[METRIC_BITS*j +: METRIC_BITS],
                             want_metric[w][METRIC_BITS*j +: METRIC_BITS]));
      end
    end
    if (check_bound[w]) begin
      compared_bound++;
      for (int j = 0; j < SYMBOLS; j++) begin
        if (int'(tr_metric[METRIC_BITS*j +: METRIC_BITS]) > bound[SYMBOLS*w + j])
          fault(w, $sformatf("symbol %0d metric %0d, above %0d from the words since the last flush", j,
                             tr_metric[METRIC_BITS*j +: METRIC_BITS], bound[SYMBOLS*w + j]));
      end
    end
  endtask

  task automatic finish_run(bit timed_out);
    bit passed;

    if (mismatches > SHOWN_FAULTS)
      $display("%0d more faults not shown", mismatches - SHOWN_FAULTS);
    if (timed_out)
      $display("watchdog: run stopped after %0.1f ns", $realtime);
    $display("tile %0d, seed %0d: %0d words, %0d flushes, %0d clean segments", index, seed, words, flushes,
             segments_clean);
    $display("%0d words compared for rotation, %0d for metric, %0d for a metric bound, %0d faults, %0d setup errors",
             compared_rotated, compared_metric, compared_bound, mismatches, setup_errors);
    passed = !timed_out && setup_errors == 0 && mismatches == 0 && compared_rotated > 0 && compared_metric > 0;
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    finish_run(1);
  end

  // run
  initial begin : run
    clk = 0;
    scan_en = 0;
    scan_in = '0;
    drive(MAX_WORDS);

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 0.8889;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile=%d", index));
    void'($value$plusargs("words=%d", run_words));
    if (index < 0 || index >= NUM_TILES || run_words < 100 || run_words > MAX_WORDS) begin
      $display("tile %0d or %0d words out of range", index, run_words);
      setup_errors++;
      finish_run(0);
    end
    tile_index = INDEX_BITS'(index);
    random_state ^= longint'(seed) * 64'h100000001b3;

    set_tables();
    generate_words();
    expect_words();
    watchdog_ns = (words + 64) * period_ns;

    // word w is driven half a period before the edge that loads it
    for (int t = 0; t < words + TILE_DEPTH + 2; t++) begin
      #(t * period_ns - $realtime);
      clk = 0;
      compare(t - TILE_DEPTH - 1);
      drive(t);
      #((t + 0.5) * period_ns - $realtime);
      clk = 1;
    end
    finish_run(0);
  end

endmodule
