`timescale 1ns/1ps

module dingo_tb;

  localparam int LATENCY = 273;
  localparam int MIN_WORDS = 17;
  localparam int SYMBOLS = 8;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_TRANSFERS = 1 << 13;
  localparam int DRAIN_CYCLES = 512;
  localparam int SHOWN_CYCLES = 8;
  localparam int SHOWN_FAULTS = 20;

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

  // case data
  logic [135:0] stim [MAX_CYCLES];
  logic [103:0] expected [MAX_CYCLES];
  logic [151:0] transfer [MAX_TRANSFERS];
  int write_list [MAX_TRANSFERS];
  int read_list [MAX_TRANSFERS];
  bit write_response_at [MAX_CYCLES];
  bit read_response_at [MAX_CYCLES];

  // run state is set at its declaration rather than in the run process,
  // because the simulator's lifetime optimization folded counters cleared
  // there before the clock loop to constants in the final report
  string case_name;
  real period_ns = 0.8889;
  int cycles = 0;
  int expected_cycles = 0;
  int transfers = 0;
  int writes = 0;
  int reads = 0;

  // results
  int setup_errors = 0;
  int compared = 0;
  int mismatches = 0;
  int axi_errors = 0;
  int rule_errors = 0;
  int shown_faults = 0;

  // output framing state
  bit core_reset_seen = 0;
  bit in_burst = 0;
  int last_reset_low = -1;
  int burst_words = 0;
  int bursts_out = 0;
  longint symbols_out = 0;
  int first_start = -1;
  int last_end = -1;
  int expected_burst = -1;
  int expected_word = 0;

  // master queues
  bit axi_known = 0;
  bit write_raised = 0;
  bit read_raised = 0;
  int write_accepted = 0;
  int write_answered = 0;
  int read_accepted = 0;
  int read_answered = 0;

  function automatic logic [135:0] stim_at(int c);
    if (c < 0)
      return '0;
    if (c >= cycles)
      return stim[cycles - 1];
    return stim[c];
  endfunction

  function automatic int field_e(int index);
    return int'(transfer[index][151:120]);
  endfunction

  function automatic int field_h(int index);
    return int'(transfer[index][119:88]);
  endfunction

  // the register file's synchronized reset as the AXI edge e sees it
  function automatic bit file_in_reset(int e);
    return e >= 4 && !stim_at(e - 4)[134];
  endfunction

  task automatic fault(int c, string text);
    rule_errors++;
    if (shown_faults < SHOWN_FAULTS)
      $display("cycle %0d: %s", c, text);
    shown_faults++;
  endtask

  task automatic axi_fault(int e, string text);
    axi_errors++;
    if (shown_faults < SHOWN_FAULTS)
      $display("AXI edge %0d: %s", e, text);
    shown_faults++;
  endtask

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // loading
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    string folder;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("no +case=NAME given");
      case_name = "(none)";
      setup_errors++;
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("no +period_ns given, using 0.8889 ns");
      period_ns = 0.8889;
    end
    folder = {"tests/cases/", case_name, "/"};

    foreach (stim[c]) stim[c] = '1;
    foreach (expected[c]) expected[c] = '1;
    foreach (transfer[t]) transfer[t] = '1;

    foreach (write_list[t]) write_list[t] = 0;
    foreach (read_list[t]) read_list[t] = 0;
    foreach (write_response_at[c]) write_response_at[c] = 0;
    foreach (read_response_at[c]) read_response_at[c] = 0;

    if (!readable({folder, "stim.hex"}) || !readable({folder, "dm.hex"}) || !readable({folder, "axi.hex"})) begin
      $display("case %s: stim.hex, dm.hex or axi.hex missing in %s", case_name, folder);
      setup_errors++;
      return;
    end
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "dm.hex"}, expected);
    $readmemh({folder, "axi.hex"}, transfer);

    // an entry that was never written keeps the all-ones fill
    cycles = 0;
    while (cycles < MAX_CYCLES && stim[cycles] !== '1)
      cycles++;
    expected_cycles = 0;
    while (expected_cycles < MAX_CYCLES && expected[expected_cycles] !== '1)
      expected_cycles++;
    transfers = 0;
    while (transfers < MAX_TRANSFERS && transfer[transfers] !== '1)
      transfers++;

    if (cycles == 0 || cycles >= MAX_CYCLES || transfers >= MAX_TRANSFERS) begin
      $display("case %s: %0d cycles and %0d transfers, outside the bench's arrays", case_name, cycles, transfers);
      setup_errors++;
      return;
    end
    if (expected_cycles != cycles) begin
      $display("case %s: stim.hex has %0d lines, dm.hex %0d", case_name, cycles, expected_cycles);
      setup_errors++;
      return;
    end

    for (int c = 0; c < cycles; c++) begin
      if (stim[c][133:131] != 0 || expected[c][102:100] != 0) begin
        $display("case %s: reserved bits set in line %0d", case_name, c);
        setup_errors++;
        return;
      end
    end

    // split into write and read queues
    writes = 0;
    reads = 0;
    for (int t = 0; t < transfers; t++) begin
      if (field_e(t) % 2 != 0 || field_h(t) % 2 != 0 || field_h(t) < field_e(t) || transfer[t][75:72] != 0) begin
        $display("case %s: transfer %0d has E %0d and H %0d", case_name, t, field_e(t), field_h(t));
        setup_errors++;
      end
      if (field_h(t) + 2 >= MAX_CYCLES) begin
        $display("case %s: transfer %0d is answered after the bench's arrays", case_name, t);
        setup_errors++;
        continue;
      end
      case (transfer[t][87:84])
        4'd1: begin write_list[writes] = t; writes++; write_response_at[field_h(t) + 2] = 1; end
        4'd2: begin read_list[reads] = t; reads++; read_response_at[field_h(t) + 2] = 1; end
        default: begin
          $display("case %s: transfer %0d has op %0d", case_name, t, transfer[t][87:84]);
          setup_errors++;
        end
      endcase
    end

    $display("case %s: %0d cycles, %0d writes, %0d reads, period %0.4f ns", case_name, cycles, writes, reads, period_ns);
  endtask

  // input drive
  task automatic drive(int c);
    logic [135:0] line;
    int index;

    line = stim_at(c);
    rst_n = line[135];
    axi_rst_n = line[134];
    eq_valid = line[130];
    eq_start = line[129];
    eq_end = line[128];
    eq_i = line[127:64];
    eq_q = line[63:0];

    // requests change half a core cycle after an AXI edge
    if (c % 2 == 0 && c != 0)
      return;

    if (!write_raised && write_accepted < writes && field_e(write_list[write_accepted]) <= c + 1)
      write_raised = 1;
    if (!read_raised && read_accepted < reads && field_e(read_list[read_accepted]) <= c + 1)
      read_raised = 1;

    index = write_list[write_accepted];
    axi_awvalid = write_raised;
    axi_wvalid = write_raised;
    axi_awaddr = write_raised ? transfer[index][71:64] : 8'h00;
    axi_wdata = write_raised ? transfer[index][63:32] : 32'h0;
    axi_wstrb = write_raised ? transfer[index][79:76] : 4'h0;

    index = read_list[read_accepted];
    axi_arvalid = read_raised;
    axi_araddr = read_raised ? transfer[index][71:64] : 8'h00;
  endtask

  // output compare
  task automatic compare(int o);
    logic [99:0] want;
    logic [99:0] got;

    if (o < 0 || o >= cycles || !expected[o][103])
      return;
    want = expected[o][99:0];
    got = {dm_valid, dm_start, dm_end, dm_abort, dm_i, dm_q};
    compared++;

    if (want[98]) begin
      expected_burst++;
      expected_word = 0;
    end else if (want[99]) begin
      expected_word++;
    end

    if (got === want)
      return;
    mismatches++;
    if (mismatches > SHOWN_CYCLES)
      return;

    if (want[99])
      $display("cycle %0d (burst %0d, word %0d): mismatch", o, expected_burst, expected_word);
    else
      $display("cycle %0d (no burst word expected): mismatch", o);
    if (got[99] !== want[99]) $display("  dm_valid got %b expected %b", got[99], want[99]);
    if (got[98] !== want[98]) $display("  dm_start got %b expected %b", got[98], want[98]);
    if (got[97] !== want[97]) $display("  dm_end got %b expected %b", got[97], want[97]);
    if (got[96] !== want[96]) $display("  dm_abort got %b expected %b", got[96], want[96]);
    for (int j = 0; j < SYMBOLS; j++) begin
      if (got[48 + 6*j +: 6] !== want[48 + 6*j +: 6])
        $display("  dm_i symbol %0d got %0d expected %0d", j,
                 $signed(got[48 + 6*j +: 6]), $signed(want[48 + 6*j +: 6]));
      if (got[6*j +: 6] !== want[6*j +: 6])
        $display("  dm_q symbol %0d got %0d expected %0d", j,
                 $signed(got[6*j +: 6]), $signed(want[6*j +: 6]));
    end
  endtask

  // output rules
  task automatic check_framing(int o);
    logic [135:0] source;
    logic [135:0] next;

    if (o >= 2 && !stim_at(o - 2)[135]) begin
      last_reset_low = o - 2;
      core_reset_seen = 1;
      in_burst = 0;
      assert ({dm_valid, dm_start, dm_end, dm_abort, dm_i, dm_q} === '0)
        else fault(o, "dm_* not zero while the core is in reset");
      return;
    end
    if (!core_reset_seen)
      return;

    if (!dm_valid) begin
      assert ({dm_start, dm_end, dm_abort, dm_i, dm_q} === '0)
        else fault(o, "dm_* not zero while dm_valid is low");
      assert (!in_burst)
        else fault(o, "dm_valid low inside a burst");
      in_burst = 0;
      return;
    end

    source = stim_at(o - LATENCY);
    next = stim_at(o - LATENCY + 1);
    assert (o >= LATENCY && source[130])
      else fault(o, "dm_valid without eq_valid 273 cycles earlier");

    if (dm_start) begin
      assert (!in_burst)
        else fault(o, "dm_start inside a burst");
      assert (source[129])
        else fault(o, "dm_start without eq_start 273 cycles earlier");
      assert (last_reset_low < o - LATENCY - 1)
        else fault(o, "burst left although a core reset met it");
      in_burst = 1;
      burst_words = 0;
      bursts_out++;
      if (first_start < 0)
        first_start = o;
    end else begin
      assert (in_burst)
        else fault(o, "dm_valid outside a burst");
    end
    burst_words++;
    symbols_out += longint'(SYMBOLS);

    assert (!dm_abort || dm_end)
      else fault(o, "dm_abort without dm_end");
    if (dm_end) begin
      assert (burst_words >= MIN_WORDS)
        else fault(o, $sformatf("burst of %0d words left", burst_words));
      if (dm_abort) begin
        assert (!next[130] || next[129])
          else fault(o, "dm_abort without a fault in the next input word");
      end else begin
        assert (source[128])
          else fault(o, "dm_end without eq_end 273 cycles earlier");
      end
      in_burst = 0;
      last_end = o;
    end
  endtask

  // AXI edge
  task automatic axi_edge(int e);
    int index;
    bit in_reset;
    bit want_bvalid;
    bit want_rvalid;
    bit want_write_ready;
    bit want_read_ready;

    // outputs are known once the synchronized reset has acted on the response flags
    in_reset = file_in_reset(e);
    if (!axi_known)
      axi_known = in_reset && file_in_reset(e - 2);
    if (!axi_known)
      return;

    // handshake outputs at every AXI edge, with bready and rready held high
    want_bvalid = e < MAX_CYCLES && write_response_at[e];
    want_rvalid = e < MAX_CYCLES && read_response_at[e];
    want_write_ready = !in_reset && !want_bvalid;
    want_read_ready = !in_reset && !want_rvalid;
    if ({axi_awready, axi_wready, axi_bvalid} !== {want_write_ready, want_write_ready, want_bvalid})
      axi_fault(e, $sformatf("awready %b, wready %b, bvalid %b, expected %b, %b, %b", axi_awready, axi_wready,
                             axi_bvalid, want_write_ready, want_write_ready, want_bvalid));
    if ({axi_arready, axi_rvalid} !== {want_read_ready, want_rvalid})
      axi_fault(e, $sformatf("arready %b, rvalid %b, expected %b, %b", axi_arready, axi_rvalid,
                             want_read_ready, want_rvalid));

    if (in_reset) begin
      if (write_answered < write_accepted || read_answered < read_accepted)
        $display("AXI edge %0d: register-file reset drops %0d write and %0d read responses", e,
                 write_accepted - write_answered, read_accepted - read_answered);
      write_answered = write_accepted;
      read_answered = read_accepted;
      return;
    end

    // write channel
    if (axi_bvalid) begin
      if (write_answered < write_accepted) begin
        index = write_list[write_answered];
        assert (axi_bresp === transfer[index][81:80] && transfer[index][83:82] == 0)
          else axi_fault(e, $sformatf("write to 0x%02h: bresp %0d, expected %0d",
                                      transfer[index][71:64], axi_bresp, transfer[index][83:80]));
        write_answered++;
      end
    end

    if (write_raised) begin
      index = write_list[write_accepted];
      if (axi_awready && axi_wready) begin
        if (e < field_h(index))
          axi_fault(e, $sformatf("write to 0x%02h accepted at edge %0d, expected %0d",
                                 transfer[index][71:64], e, field_h(index)));
        write_accepted++;
        write_raised = 0;
      end else if (e == field_h(index)) begin
        axi_fault(e, $sformatf("write to 0x%02h not accepted at edge %0d", transfer[index][71:64], e));
      end
    end

    // read channel
    if (axi_rvalid) begin
      if (read_answered < read_accepted) begin
        index = read_list[read_answered];
        assert (axi_rresp === transfer[index][81:80] && transfer[index][83:82] == 0)
          else axi_fault(e, $sformatf("read of 0x%02h: rresp %0d, expected %0d",
                                      transfer[index][71:64], axi_rresp, transfer[index][83:80]));
        assert (axi_rdata === transfer[index][31:0])
          else axi_fault(e, $sformatf("read of 0x%02h: rdata 0x%08h, expected 0x%08h",
                                      transfer[index][71:64], axi_rdata, transfer[index][31:0]));
        read_answered++;
      end
    end

    if (read_raised) begin
      index = read_list[read_accepted];
      if (axi_arready) begin
        if (e < field_h(index))
          axi_fault(e, $sformatf("read of 0x%02h accepted at edge %0d, expected %0d",
                                 transfer[index][71:64], e, field_h(index)));
        read_accepted++;
        read_raised = 0;
      end else if (e == field_h(index)) begin
        axi_fault(e, $sformatf("read of 0x%02h not accepted at edge %0d", transfer[index][71:64], e));
      end
    end
  endtask

  function automatic bit axi_done();
    return write_answered == writes && read_answered == reads && !write_raised && !read_raised;
  endfunction

  // end of run
  task automatic finish_run(bit timed_out);
    bit passed;

    if (first_start >= 0 && last_end >= first_start)
      $display("FIGURE symbols_per_cycle %0.4f", real'(symbols_out) / real'(last_end - first_start + 1));
    if (shown_faults > SHOWN_FAULTS)
      $display("%0d more faults not shown", shown_faults - SHOWN_FAULTS);
    if (mismatches > SHOWN_CYCLES)
      $display("%0d more mismatching cycles not shown", mismatches - SHOWN_CYCLES);
    if (timed_out)
      $display("watchdog: run stopped after %0.1f ns", $realtime);

    $display("bursts out %0d, writes %0d of %0d, reads %0d of %0d answered",
             bursts_out, write_answered, writes, read_answered, reads);
    $display("case %s: %0d cycles compared, %0d mismatching, %0d AXI errors, %0d rule errors, %0d setup errors",
             case_name, compared, mismatches, axi_errors, rule_errors, setup_errors);

    passed = !timed_out && setup_errors == 0 && mismatches == 0 && axi_errors == 0 && rule_errors == 0
             && compared > 0;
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

  // clocks and run
  initial begin : run
    int c;
    int limit;

    clk = 0;
    axi_clk = 0;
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

    load_case();
    if (setup_errors == 0) begin
      limit = cycles + DRAIN_CYCLES;
      watchdog_ns = (limit + 16) * period_ns;

      // edge c rises half a period after its drive point
      c = 0;
      while (c <= cycles || (!axi_done() && c <= limit)) begin
        wait_until(c * period_ns);
        clk = 0;
        drive(c);

        wait_until((c + 0.5) * period_ns);
        compare(c - 1);
        if (c >= 1)
          check_framing(c - 1);
        if (c % 2 == 0)
          axi_edge(c);

        clk = 1;
        axi_clk = (c % 2 == 0);
        c++;
      end

      if (!axi_done())
        axi_fault(c, "transfers still open at the end of the run");
    end
    finish_run(0);
  end

endmodule
