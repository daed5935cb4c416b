`timescale 1ns/1ps

module phase_tile_tb;
  import dingo_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int TAIL_CYCLES = 12;
  localparam int SHOWN_FAULTS = 12;
  localparam real PI = 3.14159265358979;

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

  // stimulus, one entry for each edge
  bit          stim_valid [MAX_CYCLES];
  bit          stim_start [MAX_CYCLES];
  bit          stim_end [MAX_CYCLES];
  bit          stim_flush [MAX_CYCLES];
  logic [63:0] stim_i [MAX_CYCLES];
  logic [63:0] stim_q [MAX_CYCLES];
  logic [95:0] stim_phase [MAX_CYCLES];
  logic [3:0]  stim_index [MAX_CYCLES];

  // reference
  bit          accepted [MAX_CYCLES];
  bit          lost [MAX_CYCLES];
  bit          alone [MAX_CYCLES];
  int          segment [MAX_CYCLES];
  int          flush_after [MAX_CYCLES];
  int          flush_length [MAX_CYCLES];
  int          shown [MAX_CYCLES];
  int          distance [MAX_CYCLES * SYMBOLS];
  logic [47:0] want_i [MAX_CYCLES];
  logic [47:0] want_q [MAX_CYCLES];
  logic [71:0] want_metric [MAX_CYCLES];
  int          sine_table [257];

  // run state
  string test_name = "random";
  real   period_ns = 0.8889;
  real   watchdog_ns = 0.0;
  int    seed = 1;
  int    index = 4;
  int    cycles = 0;
  int    overflow = 0;
  int    setup_errors = 0;
  int    mismatches = 0;
  int    compared_cycles = 0;
  int    delivered_words = 0;
  int    flushes = 0;
  int    windows_kept = 0;
  int    words_alone = 0;
  int    words_lost = 0;
  int    restarts_headed = 0;
  int    restarts_headless = 0;
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  // traffic knobs
  int gap_percent = 30;
  int long_gap_percent = 10;
  int inner_start_percent = 0;
  int headless_percent = 0;
  int open_end_percent = 0;
  int idle_framing_percent = 0;
  int long_segment_percent = 5;
  int flush_busy_percent = 80;
  int abandon_percent = 50;
  int index_percent = 0;
  int index_step = 0;
  int grid_percent = 60;
  int extreme_percent = 10;

  // traffic state
  int segment_left = 0;
  int gap_left = 0;
  bit segment_head = 0;
  bit segment_open_end = 0;
  int data_mode = 0;
  int symbol_count = 0;
  int phase_start = 0;
  int phase_step = 0;
  int residual = 0;
  int noise = 0;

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

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real uniform();
    return (real'(random_below(1 << 30)) + 0.5) / real'(1 << 30);
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  // tile arithmetic
  function automatic int modulo(int value, int divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  function automatic int test_phase(int tile);
    real exact;
    exact = real'(tile - NUM_TILES / 2) * 1024.0 / real'(NUM_TILES);
    return modulo($rtoi($floor(exact + 0.5)), 4096);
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

  function automatic int slice_error(int value);
    return modulo(value, 16) - 8;
  endfunction

  function automatic logic [7:0] channel_value(real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return 8'(rounded);
  endfunction

  // word generation
  task automatic append(bit valid, bit start, bit last, bit flush, logic [63:0] word_i, logic [63:0] word_q,
                        logic [95:0] word_phase);
    if (cycles >= MAX_CYCLES - TAIL_CYCLES) begin
      overflow = 1;
      return;
    end
    stim_valid[cycles] = valid;
    stim_start[cycles] = start;
    stim_end[cycles] = last;
    stim_flush[cycles] = flush;
    stim_i[cycles] = word_i;
    stim_q[cycles] = word_q;
    stim_phase[cycles] = word_phase;
    stim_index[cycles] = 4'(index);
    cycles++;
  endtask

  task automatic new_data();
    int pick;
    pick = random_between(0, 99);
    if (pick < grid_percent)
      data_mode = 0;
    else if (pick < grid_percent + extreme_percent)
      data_mode = 2;
    else
      data_mode = 1;
    symbol_count = 0;
    phase_start = random_between(0, 4095);
    phase_step = random_between(-48, 48);
    residual = random_between(-200, 200);
    noise = chance(70) ? random_between(0, 4) : random_between(5, 24);
  endtask

  task automatic put(bit valid, bit start, bit last, bit flush);
    int          grid [4] = '{-96, -32, 32, 96};
    int          extremes [6] = '{-128, -127, -96, 96, 126, 127};
    int          phase;
    int          x;
    int          y;
    real         angle;
    logic [63:0] word_i;
    logic [63:0] word_q;
    logic [95:0] word_phase;

    if (valid && !flush && index_percent > 0 && chance(index_percent))
      index = random_between(0, NUM_TILES - 1);
    for (int j = 0; j < SYMBOLS; j++) begin
      phase = random_between(0, 4095);
      word_i[8*j +: 8] = 8'(random_below(256));
      word_q[8*j +: 8] = 8'(random_below(256));
      if (valid && data_mode == 0) begin
        phase = modulo(phase_start + symbol_count * phase_step, 4096);
        angle = 2.0 * PI * real'(phase + test_phase(index) + residual) / 4096.0;
        x = grid[random_below(4)];
        y = grid[random_below(4)];
        word_i[8*j +: 8] = channel_value(x * $cos(angle) - y * $sin(angle) + noise * gaussian());
        word_q[8*j +: 8] = channel_value(x * $sin(angle) + y * $cos(angle) + noise * gaussian());
      end else if (valid && data_mode == 2) begin
        word_i[8*j +: 8] = 8'(extremes[random_below(6)]);
        word_q[8*j +: 8] = 8'(extremes[random_below(6)]);
      end
      word_phase[12*j +: 12] = 12'(phase);
      symbol_count++;
    end
    append(valid, start, last, flush, word_i, word_q, word_phase);
  endtask

  function automatic int segment_length();
    int pick;
    pick = random_between(0, 99);
    if (pick < long_segment_percent)
      return random_between(100, 300);
    if (pick < 15)
      return 1;
    if (pick < 30)
      return random_between(2, 4);
    if (pick < 80)
      return random_between(5, 40);
    return random_between(41, 99);
  endfunction

  function automatic int gap_length();
    int pick;
    pick = random_between(0, 99);
    if (pick < long_gap_percent)
      return random_between(20, 40);
    if (pick < 45)
      return 1;
    if (pick < 65)
      return 2;
    return random_between(3, 12);
  endfunction

  // one cycle of traffic
  task automatic traffic();
    if (gap_left > 0) begin
      put(0, chance(idle_framing_percent), chance(idle_framing_percent), 0);
      gap_left--;
      return;
    end
    if (segment_left == 0) begin
      new_data();
      segment_left = segment_length();
      segment_head = !chance(headless_percent);
      segment_open_end = chance(open_end_percent);
    end else if (!segment_head && chance(inner_start_percent)) begin
      new_data();
      segment_head = 1;
    end
    put(1, segment_head, segment_left == 1 && !segment_open_end, 0);
    segment_head = 0;
    segment_left--;
    if (segment_left == 0 && chance(gap_percent))
      gap_left = gap_length();
  endtask

  task automatic traffic_for(int count);
    for (int c = 0; c < count; c++)
      traffic();
  endtask

  // flush, then traffic at once
  task automatic flush(int length);
    for (int c = 0; c < length; c++)
      put(chance(flush_busy_percent), chance(30), chance(30), 1);
    flushes++;
    index = modulo(index + index_step, NUM_TILES);
    gap_left = 0;
    if (chance(abandon_percent)) begin
      segment_left = 0;
    end else if (segment_left == 0) begin
      new_data();
      segment_left = segment_length();
    end
  endtask

  task automatic idle(int count);
    for (int c = 0; c < count; c++)
      put(0, 0, 0, 0);
  endtask

  // tests
  task automatic flush_table_test();
    int lengths [16] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 20, 21, 0};
    gap_percent = 0;
    index_step = 5;
    idle(2);
    flush(1);
    for (int round = 0; round < 12; round++)
      for (int k = 0; k < 16; k++) begin
        traffic_for(random_between(6, 40));
        flush(lengths[k] > 0 ? lengths[k] : random_between(14, 30));
      end
    traffic_for(60);
  endtask

  task automatic flush_segments_test();
    gap_percent = 40;
    idle_framing_percent = 20;
    index_step = 3;
    idle(3);
    flush(random_between(1, 3));
    for (int round = 0; round < 160; round++) begin
      traffic_for(random_between(3, 50));
      flush(chance(70) ? random_between(1, 10) : random_between(11, 24));
    end
    traffic_for(60);
  endtask

  task automatic flush_close_test();
    gap_percent = 10;
    index_step = 7;
    idle(1);
    flush(1);
    for (int round = 0; round < 150; round++) begin
      traffic_for(random_between(8, 30));
      repeat (random_between(2, 4)) begin
        flush(chance(60) ? 1 : random_between(2, 9));
        traffic_for(random_between(1, 2));
      end
    end
    traffic_for(60);
  endtask

  task automatic framing_test();
    gap_percent = 40;
    inner_start_percent = 3;
    headless_percent = 20;
    open_end_percent = 15;
    idle_framing_percent = 40;
    long_segment_percent = 10;
    index_step = 9;
    idle(2);
    flush(2);
    for (int round = 0; round < 40; round++) begin
      traffic_for(random_between(50, 250));
      flush(random_between(1, 12));
    end
    traffic_for(60);
  endtask

  task automatic data_test();
    gap_percent = 25;
    grid_percent = 30;
    extreme_percent = 35;
    index_step = 1;
    idle(2);
    flush(1);
    for (int round = 0; round < 32; round++) begin
      traffic_for(random_between(100, 300));
      flush(random_between(1, 21));
    end
    traffic_for(60);
  endtask

  task automatic random_test();
    gap_percent = 35;
    inner_start_percent = 1;
    headless_percent = 8;
    open_end_percent = 5;
    idle_framing_percent = 10;
    index_step = 11;
    index_percent = test_name == "index" ? 5 : 0;
    idle(4);
    flush(random_between(1, 21));
    for (int round = 0; round < 60; round++) begin
      traffic_for(random_between(20, 200));
      flush(chance(80) ? random_between(1, 12) : random_between(13, 30));
    end
    traffic_for(60);
  endtask

  // bursts at full rate, as the top broadcasts them
  task automatic workload_test();
    int          bursts = 10;
    longint      frequency;
    longint      theta;
    longint      quadrant;
    longint      start_phase;
    longint      accumulated;
    real         offset;
    real         carrier;
    real         angle;
    real         sigma;
    real         amplitude;
    real         x;
    real         y;
    int          grid [4] = '{-96, -32, 32, 96};
    int          n;
    logic [63:0] word_i;
    logic [63:0] word_q;
    logic [95:0] word_phase;

    // qpsk at the payload's mean power, noise for 22 dB Es/N0
    amplitude = $sqrt((32.0 * 32.0 + 96.0 * 96.0) / 2.0);
    sigma = $sqrt(2.0 * amplitude * amplitude / (2.0 * $pow(10.0, 2.2)));

    idle(2);
    flush(1);
    for (int burst = 0; burst < bursts; burst++) begin
      offset = 0.1 * uniform() - 0.05;
      carrier = uniform();

      // the estimate is close to the carrier, as the preamble gives it
      frequency = longint'($floor(offset * 1048576.0 + 0.5)) + random_between(-16, 16);
      theta = modulo(int'($floor(carrier * 1048576.0 + 0.5)) + random_between(-3000, 3000), 1 << 20);
      quadrant = ((theta + (1 << 17)) >> 18) % 4;
      start_phase = (theta - quadrant * (1 << 18) + (1 << 20)) % (1 << 20);

      for (int w = 0; w < 256; w++) begin
        for (int j = 0; j < SYMBOLS; j++) begin
          n = SYMBOLS * w + j;
          if (w < PREAMBLE_WORDS) begin
            x = chance(50) ? amplitude : -amplitude;
            y = chance(50) ? amplitude : -amplitude;
          end else begin
            x = grid[random_below(4)];
            y = grid[random_below(4)];
          end
          angle = 2.0 * PI * (carrier + offset * n);
          word_i[8*j +: 8] = channel_value(x * $cos(angle) - y * $sin(angle) + sigma * gaussian());
          word_q[8*j +: 8] = channel_value(x * $sin(angle) + y * $cos(angle) + sigma * gaussian());
          accumulated = start_phase + longint'(n) * frequency;
          accumulated = ((accumulated % (1 << 20)) + (1 << 20)) % (1 << 20);
          word_phase[12*j +: 12] = 12'(accumulated >> 8);
        end
        append(1, w == 0 || w == PREAMBLE_WORDS, w == PREAMBLE_WORDS - 1 || w == 255, 0, word_i, word_q,
               word_phase);
      end
    end
  endtask

  // expected outputs after each edge
  task automatic build_reference();
    int  cosine;
    int  sine;
    int  angle;
    int  symbol_i;
    int  symbol_q;
    int  rotated_i;
    int  rotated_q;
    int  error_i;
    int  error_q;
    int  total;
    int  segments;
    int  upcoming;
    int  gap;
    int  state;
    int  word;
    bit  open;
    bit  flushed;

    // rotation and distance
    for (int t = 0; t < cycles; t++) begin
      accepted[t] = stim_valid[t] && !stim_flush[t];
      for (int j = 0; j < SYMBOLS; j++) begin
        angle = modulo(int'(stim_phase[t][12*j +: 12]) + test_phase(int'(stim_index[t])), 4096) >> 2;
        coefficients(angle, cosine, sine);
        symbol_i = int'($signed(stim_i[t][8*j +: 8]));
        symbol_q = int'($signed(stim_q[t][8*j +: 8]));
        rotated_i = saturate((symbol_i * cosine + symbol_q * sine + 512) >>> 10);
        rotated_q = saturate((symbol_q * cosine - symbol_i * sine + 512) >>> 10);
        want_i[t][6*j +: 6] = 6'(rotated_i);
        want_q[t][6*j +: 6] = 6'(rotated_q);
        error_i = slice_error(rotated_i);
        error_q = slice_error(rotated_q);
        total = error_i * error_i + error_q * error_q;
        distance[SYMBOLS*t + j] = total > 63 ? 63 : total;
      end
    end

    // window segments at the ports
    segments = 0;
    open = 0;
    for (int t = 0; t < cycles; t++) begin
      segment[t] = -1;
      if (!accepted[t]) begin
        open = 0;
        continue;
      end
      if (stim_start[t] || open) begin
        if (stim_start[t])
          segments++;
        segment[t] = segments;
        open = !stim_end[t];
      end else begin
        segments++;
        segment[t] = segments;
        open = 0;
      end
    end

    // centred windows within each segment
    for (int t = 0; t < cycles; t++) begin
      want_metric[t] = '0;
      if (!accepted[t])
        continue;
      for (int j = 0; j < SYMBOLS; j++) begin
        total = 0;
        for (int m = SYMBOLS * t + j - 16; m <= SYMBOLS * t + j + 15; m++)
          if (m >= 0 && m / SYMBOLS < cycles && segment[m / SYMBOLS] == segment[t])
            total += distance[m];
        want_metric[t][METRIC_BITS*j +: METRIC_BITS] = METRIC_BITS'(total >> 2);
      end
    end

    // the next flush after each edge
    upcoming = -1;
    for (int t = cycles - 1; t >= 0; t--) begin
      flush_after[t] = upcoming;
      flush_length[t] = 0;
      if (stim_flush[t] && (t == 0 || !stim_flush[t - 1])) begin
        upcoming = t;
        while (t + flush_length[t] < cycles && stim_flush[t + flush_length[t]])
          flush_length[t]++;
      end
    end

    // flush outcome for the last words before it
    flushed = 0;
    for (int t = 0; t < cycles; t++) begin
      lost[t] = 0;
      alone[t] = 0;
      if (stim_flush[t])
        flushed = 1;
      if (!accepted[t])
        continue;
      if (!flushed) begin
        $display("setup: word accepted at edge %0d before the first flush", t);
        setup_errors++;
      end
      if (flush_after[t] < 0)
        continue;
      gap = flush_after[t] - t;
      if (gap > 6)
        continue;
      if (t + TILE_DEPTH > flush_after[t] + flush_length[flush_after[t]]) begin
        lost[t] = 1;
        words_lost++;
      end else if (gap <= 4) begin
        alone[t] = 1;
        words_alone++;
        for (int j = 0; j < SYMBOLS; j++) begin
          total = 0;
          for (int k = 0; k < SYMBOLS; k++)
            total += distance[SYMBOLS*t + k];
          want_metric[t][METRIC_BITS*j +: METRIC_BITS] = METRIC_BITS'(total >> 2);
        end
      end else begin
        windows_kept++;
      end
    end

    // first words after each flush
    for (int t = 1; t < cycles; t++)
      if (stim_flush[t - 1] && !stim_flush[t] && accepted[t]) begin
        if (stim_start[t])
          restarts_headed++;
        else
          restarts_headless++;
      end

    // delivered word after each edge, -1 where the outputs are undefined
    state = -1;
    for (int t = 0; t < cycles; t++) begin
      word = t - TILE_DEPTH;
      if (word >= 0 && accepted[word] && !lost[word]) begin
        state = word;
        delivered_words++;
      end else if (t > 0 && stim_flush[t - 1]) begin
        state = -1;
      end
      shown[t] = state;
    end
  endtask

  // drive and compare
  task automatic drive(int t);
    if (t < cycles) begin
      bc_valid = stim_valid[t];
      bc_start = stim_start[t];
      bc_end = stim_end[t];
      bc_flush = stim_flush[t];
      bc_i = stim_i[t];
      bc_q = stim_q[t];
      bc_phase = stim_phase[t];
      tile_index = stim_index[t];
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

  task automatic fault(int t, string text);
    mismatches++;
    if (mismatches <= SHOWN_FAULTS)
      $display("edge %0d, word of edge %0d: %s", t, shown[t], text);
  endtask

  task automatic compare(int t);
    int w;
    w = shown[t];
    if (w < 0)
      return;
    compared_cycles++;
    for (int j = 0; j < SYMBOLS; j++) begin
      if (tr_i[6*j +: 6] !== want_i[w][6*j +: 6] || tr_q[6*j +: 6] !== want_q[w][6*j +: 6])
        fault(t, $sformatf("symbol %0d rotated to (%0d, %0d), expected (%0d, %0d)", j,
                           $signed(tr_i[6*j +: 6]), $signed(tr_q[6*j +: 6]),
                           $signed(want_i[w][6*j +: 6]), $signed(want_q[w][6*j +: 6])));
      if (tr_metric[METRIC_BITS*j +: METRIC_BITS] !== want_metric[w][METRIC_BITS*j +: METRIC_BITS])
        fault(t, $sformatf("symbol %0d metric %0d, expected %0d%s", j, tr_metric[METRIC_BITS*j +: METRIC_BITS],
                           want_metric[w][METRIC_BITS*j +: METRIC_BITS], alone[w] ? " (alone before a flush)" : ""));
    end
  endtask

  task automatic finish_run(bit timed_out);
    bit passed;
    if (mismatches > SHOWN_FAULTS)
      $display("%0d more faults not shown", mismatches - SHOWN_FAULTS);
    if (timed_out)
      $display("watchdog: run stopped after %0.1f ns", $realtime);
    $display("test %s, seed %0d: %0d cycles, %0d flushes, %0d words delivered", test_name, seed, cycles, flushes,
             delivered_words);
    $display("before a flush: %0d kept their window, %0d alone, %0d lost; after it %0d with bc_start, %0d without",
             windows_kept, words_alone, words_lost, restarts_headed, restarts_headless);
    $display("%0d cycles compared, %0d faults, %0d setup errors", compared_cycles, mismatches, setup_errors);
    passed = !timed_out && overflow == 0 && setup_errors == 0 && mismatches == 0 && compared_cycles > 0;
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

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
    tile_index = '0;
    drive(MAX_CYCLES);

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 0.8889;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile=%d", index));
    if (index < 0 || index >= NUM_TILES) begin
      $display("setup: tile %0d out of range", index);
      setup_errors++;
      finish_run(0);
    end
    random_state ^= longint'(seed) * 64'h100000001b3;
    for (int offset = 0; offset <= 256; offset++)
      sine_table[offset] = $rtoi($floor(256.0 * $sin(PI * offset / 512.0) + 0.5));

    case (test_name)
      "workload": workload_test();
      "flush_table": flush_table_test();
      "flush_segments": flush_segments_test();
      "flush_close": flush_close_test();
      "framing": framing_test();
      "data": data_test();
      "random", "index": random_test();
      default: begin
        $display("setup: unknown test %s", test_name);
        setup_errors++;
      end
    endcase
    idle(TAIL_CYCLES);
    if (overflow)
      $display("setup: stimulus longer than %0d cycles", MAX_CYCLES);
    build_reference();
    watchdog_ns = (cycles + 100) * period_ns;

    // inputs change on the falling edge, outputs are read just before it
    for (int t = 0; t < cycles; t++) begin
      #(t * period_ns - $realtime);
      clk = 0;
      if (t > 0)
        compare(t - 1);
      drive(t);
      #((t + 0.5) * period_ns - $realtime);
      clk = 1;
    end
    #(cycles * period_ns - $realtime);
    clk = 0;
    compare(cycles - 1);
    finish_run(0);
  end

endmodule
