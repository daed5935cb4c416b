`timescale 1ps/1ps

module top_smoke_tb;
  import dingo_pkg::*;

  localparam int LATENCY = 273;
  localparam int BROADCAST_LATENCY = 258;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_FIXED_FREQ = 8'h04;
  localparam logic [7:0] ADDR_CLEAR = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_PREAMBLE = 8'h10;
  localparam logic [7:0] ADDR_BURSTS_IN = 8'h30;
  localparam logic [7:0] ADDR_BURSTS_OUT = 8'h34;
  localparam logic [7:0] ADDR_DROPPED = 8'h38;
  localparam logic [7:0] ADDR_ABORTED = 8'h3C;
  localparam logic [7:0] ADDR_LAST_FREQ = 8'h40;
  localparam logic [7:0] ADDR_UNMAPPED = 8'h48;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;

  logic        eq_valid = 1'b0;
  logic        eq_start = 1'b0;
  logic        eq_end = 1'b0;
  logic [63:0] eq_i = '0;
  logic [63:0] eq_q = '0;

  logic        dm_valid;
  logic        dm_start;
  logic        dm_end;
  logic        dm_abort;
  logic [47:0] dm_i;
  logic [47:0] dm_q;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dingo_cpr dut (.*);

  // clocks with coinciding rising edges
  always #444 clk = ~clk;

  initial begin
    #444;
    forever begin
      axi_clk = 1'b1;
      #888;
      axi_clk = 1'b0;
      #888;
    end
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // core edges, numbered as they pass
  // at an edge, monitors read the number of the edge before it
  int edge_number = 0;

  always @(posedge clk)
    edge_number <= edge_number + 1;

  // outputs are defined from the edge after the first reset edge
  bit reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= reset_seen || dut.core_reset === 1'b1;

  // expected words at the demapper and at the tiles
  typedef struct {
    int          at_edge;
    bit          first;
    bit          last;
    bit          segment_start;
    bit          segment_end;
    logic [47:0] symbol_i;
    logic [47:0] symbol_q;
  } expected_t;

  expected_t demapper_queue[$];
  expected_t tile_queue[$];

  function automatic logic [47:0] scaled(input logic [63:0] word);
    logic [47:0] result;

    for (int j = 0; j < SYMBOLS; j++)
      result[6*j +: 6] = word[8*j+2 +: 6];
    return result;
  endfunction

  // the monitor sees at edge e what the output register loaded at e - 1
  always @(posedge clk) begin
    int this_edge;

    this_edge = edge_number + 1;
    if (demapper_queue.size() != 0 && demapper_queue[0].at_edge == this_edge) begin
      expected_t word;

      word = demapper_queue.pop_front();
      check(dm_valid === 1'b1, $sformatf("edge %0d: dm_valid missing", this_edge));
      check(dm_start === word.first, $sformatf("edge %0d: dm_start %b", this_edge, dm_start));
      check(dm_end === word.last, $sformatf("edge %0d: dm_end %b", this_edge, dm_end));
      check(dm_abort === 1'b0, $sformatf("edge %0d: dm_abort set", this_edge));
      check(dm_i === word.symbol_i, $sformatf("edge %0d: dm_i %h, expected %h", this_edge, dm_i, word.symbol_i));
      check(dm_q === word.symbol_q, $sformatf("edge %0d: dm_q %h, expected %h", this_edge, dm_q, word.symbol_q));
    end else if (reset_seen && (dm_valid !== 1'b0 || dm_start !== 1'b0 || dm_end !== 1'b0 || dm_abort !== 1'b0
                 || dm_i !== '0 || dm_q !== '0)) begin
      check(1'b0, $sformatf("edge %0d: unexpected output, dm_valid %b", this_edge, dm_valid));
    end
  end

  always @(posedge clk) begin
    int this_edge;

    this_edge = edge_number + 1;
    if (tile_queue.size() != 0 && tile_queue[0].at_edge == this_edge) begin
      expected_t word;

      word = tile_queue.pop_front();
      check(dut.bc_valid === 1'b1, $sformatf("edge %0d: bc_valid missing", this_edge));
      check(dut.bc_start === word.segment_start, $sformatf("edge %0d: bc_start %b", this_edge, dut.bc_start));
      check(dut.bc_end === word.segment_end, $sformatf("edge %0d: bc_end %b", this_edge, dut.bc_end));
    end else if (reset_seen && (dut.bc_valid !== 1'b0 || dut.bc_i !== '0 || dut.bc_q !== '0
                                || dut.bc_phase !== '0)) begin
      check(1'b0, $sformatf("edge %0d: broadcast not idle, bc_valid %b", this_edge, dut.bc_valid));
    end
  end

  // edges that load bc_flush high, the latest run
  int flush_first = -1;
  int flush_last = -1;

  always @(posedge clk) begin
    int loaded_edge;

    loaded_edge = edge_number;
    if (reset_seen && dut.bc_flush === 1'b1) begin
      if (flush_last != loaded_edge - 1)
        flush_first = loaded_edge;
      flush_last = loaded_edge;
    end
  end

  // equalizer side
  logic [255:0] pattern;

  function automatic logic [7:0] level(input int draw);
    case (draw & 3)
      0: return 8'sd96;
      1: return 8'sd32;
      2: return -8'sd32;
      default: return -8'sd96;
    endcase
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      eq_valid = 1'b0;
      eq_start = 1'b0;
      eq_end = 1'b0;
      eq_i = '0;
      eq_q = '0;
    end
  endtask

  // a clean burst: QPSK preamble at +-32 from the pattern, 16-QAM payload
  task automatic send_burst(input int length, input bit leaves, input int stop_after, output int start_edge);
    for (int w = 0; w < length && w < stop_after; w++) begin
      logic [63:0] word_i;
      logic [63:0] word_q;
      expected_t   word;

      for (int j = 0; j < SYMBOLS; j++) begin
        int n;

        n = 8 * w + j;
        if (w < PREAMBLE_WORDS) begin
          word_i[8*j +: 8] = pattern[2*n] ? -8'sd32 : 8'sd32;
          word_q[8*j +: 8] = pattern[2*n+1] ? -8'sd32 : 8'sd32;
        end else begin
          word_i[8*j +: 8] = level($urandom);
          word_q[8*j +: 8] = level($urandom);
        end
      end

      @(negedge clk);
      eq_valid = 1'b1;
      eq_start = w == 0;
      eq_end = w == length - 1;
      eq_i = word_i;
      eq_q = word_q;
      if (w == 0)
        start_edge = edge_number + 1;

      if (leaves) begin
        word.at_edge = start_edge + w + LATENCY + 1;
        word.first = w == 0;
        word.last = w == length - 1;
        word.segment_start = w == 0 || w == PREAMBLE_WORDS;
        word.segment_end = w == PREAMBLE_WORDS - 1 || w == length - 1;
        word.symbol_i = scaled(word_i);
        word.symbol_q = scaled(word_q);
        demapper_queue.push_back(word);
        word.at_edge = start_edge + w + BROADCAST_LATENCY + 1;
        tile_queue.push_back(word);
      end
    end
    if (stop_after >= length)
      idle(1);
  endtask

  // register file side
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    do @(posedge axi_clk); while (!(axi_awready && axi_wready));
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do @(posedge axi_clk); while (!axi_bvalid);
    response = axi_bresp;
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do @(posedge axi_clk); while (!axi_arready);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do @(posedge axi_clk); while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  got;

    axi_read(address, data, got);
    check(data === value && got === response,
          $sformatf("read %h: %h resp %0d, expected %h resp %0d", address, data, got, value, response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                input logic [1:0] response);
    logic [1:0] got;

    axi_write(address, value, strobe, got);
    check(got === response, $sformatf("write %h: resp %0d, expected %0d", address, got, response));
  endtask

  // test sequence
  initial begin
    int          start_edge;
    int          reset_edge;
    int          release_edge;
    logic [31:0] data;
    logic [1:0]  response;

    // the last 20 preamble symbols stay at +1 +1
    for (int r = 0; r < 8; r++)
      pattern[32*r +: 32] = $urandom;
    pattern[255:216] = '0;

    // both resets, then the AXI ready timing after release
    repeat (10) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    check(axi_arready === 1'b0, "arready high at a1");
    @(posedge axi_clk);
    check(axi_arready === 1'b0, "arready high at a1 + 1");
    @(posedge axi_clk);
    check(axi_arready === 1'b1, "arready low at a1 + 2");

    // registers
    expect_register(ADDR_STATUS, 32'd0, 2'b00);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_register(ADDR_CTRL, 32'd3, 2'b00);
    write_register(ADDR_CTRL, 32'd0, 4'h0, 2'b00);
    expect_register(ADDR_CTRL, 32'd3, 2'b00);
    write_register(ADDR_FIXED_FREQ, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_register(ADDR_FIXED_FREQ, 32'h000F_FFFF, 2'b00);
    write_register(ADDR_FIXED_FREQ, 32'h0000_0000, 4'h4, 2'b00);
    expect_register(ADDR_FIXED_FREQ, 32'h0000_FFFF, 2'b00);
    write_register(ADDR_FIXED_FREQ, 32'h0000_0000, 4'hF, 2'b00);
    for (int r = 0; r < 8; r++)
      write_register(ADDR_PREAMBLE + 8'(4 * r), pattern[32*r +: 32], 4'hF, 2'b00);
    for (int r = 0; r < 8; r++)
      expect_register(ADDR_PREAMBLE + 8'(4 * r) + 8'd2, pattern[32*r +: 32], 2'b00);
    write_register(ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'hF, 2'b10);
    expect_register(ADDR_UNMAPPED, 32'd0, 2'b10);
    write_register(ADDR_BURSTS_IN, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_register(ADDR_BURSTS_IN, 32'd0, 2'b00);
    expect_register(ADDR_CLEAR, 32'd0, 2'b00);
    write_register(ADDR_CTRL, 32'd1, 4'hF, 2'b00);

    // a burst goes through
    idle(10);
    send_burst(40, 1'b1, 40, start_edge);
    idle(320);
    check(demapper_queue.size() == 0, "first burst incomplete");
    expect_register(ADDR_BURSTS_IN, 32'd1, 2'b00);
    expect_register(ADDR_BURSTS_OUT, 32'd1, 2'b00);
    expect_register(ADDR_DROPPED, 32'd0, 2'b00);
    expect_register(ADDR_ABORTED, 32'd0, 2'b00);
    axi_read(ADDR_LAST_FREQ, data, response);
    $display("top_smoke: LAST_FREQ %h", data);

    // a short burst is dropped whole
    send_burst(10, 1'b0, 10, start_edge);
    idle(300);
    expect_register(ADDR_BURSTS_IN, 32'd2, 2'b00);
    expect_register(ADDR_DROPPED, 32'd1, 2'b00);

    // a burst longer than the buffer, then a clear
    // the estimate of a clean preamble can be off by a few LSBs of F, which turns the end of a long
    // burst by more than a rounding step, so this burst takes a fixed frequency of 0
    write_register(ADDR_CTRL, 32'd3, 4'hF, 2'b00);
    send_burst(300, 1'b1, 300, start_edge);
    idle(300);
    check(demapper_queue.size() == 0, "long burst incomplete");
    expect_register(ADDR_BURSTS_OUT, 32'd2, 2'b00);
    write_register(ADDR_CLEAR, 32'h0000_000F, 4'h1, 2'b00);
    expect_register(ADDR_BURSTS_IN, 32'd0, 2'b00);
    expect_register(ADDR_BURSTS_OUT, 32'd0, 2'b00);
    expect_register(ADDR_DROPPED, 32'd0, 2'b00);

    // core reset in the middle of a burst: nothing of it leaves
    send_burst(100, 1'b0, 60, start_edge);
    @(negedge clk);
    rst_n = 1'b0;
    reset_edge = edge_number + 1;
    eq_valid = 1'b1;
    repeat (12) @(negedge axi_clk);
    expect_register(ADDR_STATUS, 32'd1, 2'b00);
    expect_register(ADDR_BURSTS_IN, 32'd0, 2'b00);
    expect_register(ADDR_CTRL, 32'd3, 2'b00);
    @(negedge clk);
    rst_n = 1'b1;
    eq_valid = 1'b0;
    release_edge = edge_number + 1;

    // the burst whose eq_start is sampled at r1 + 1 is taken
    send_burst(24, 1'b1, 24, start_edge);
    check(start_edge == release_edge + 1, $sformatf("burst sampled at %0d, r1 at %0d", start_edge, release_edge));
    check(flush_first == reset_edge + 2 && flush_last == release_edge + 1 + FLUSH_CYCLES,
          $sformatf("bc_flush loaded high at %0d to %0d, r0 %0d, r1 %0d", flush_first, flush_last, reset_edge, release_edge));
    idle(300);
    check(demapper_queue.size() == 0, "burst after reset incomplete");
    expect_register(ADDR_STATUS, 32'd0, 2'b00);
    expect_register(ADDR_BURSTS_IN, 32'd1, 2'b00);
    expect_register(ADDR_BURSTS_OUT, 32'd1, 2'b00);

    $display("top_smoke: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_smoke failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "top_smoke: timeout");
  end

endmodule
