`timescale 1ns/1ps

module dingo_cpr_four_state;

  localparam real PERIOD = 0.8889;

  // edges of clk; axi_clk rises with every even one
  localparam int RESET_EDGES = 8;
  localparam int SYNCHRONIZER = 2;
  localparam int ENABLE_EDGE = RESET_EDGES + 20;
  localparam int READ_EDGE = RESET_EDGES + 40;
  localparam int START_EDGE = RESET_EDGES + 300;
  localparam int BURST_WORDS = 24;
  localparam int DELAY = 273;
  localparam int END_EDGE = START_EDGE + DELAY + BURST_WORDS + 40;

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

  int edge_number = -1;
  bit write_accepted = 0;
  bit read_accepted = 0;

  initial begin : clocks
    clk = 0;
    axi_clk = 0;
    for (int c = 0; c <= END_EDGE; c++) begin
      #((c + 0.5) * PERIOD - $realtime);
      if (c % 2 == 0) begin
        write_accepted = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
        read_accepted = axi_arvalid && axi_arready;
      end
      clk = 1;
      axi_clk = (c % 2 == 0);
      edge_number = c;
      #((c + 1) * PERIOD - $realtime);
      clk = 0;
    end
  end

  // stimulus at the falling edge before the edge that samples it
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

      // both resets low for the edges 0 to RESET_EDGES - 1, four AXI edges
      rst_n = edge_number + 1 >= RESET_EDGES;
      axi_rst_n = edge_number + 1 >= RESET_EDGES;

      // CTRL.ENABLE, then a read of CTRL
      if (write_accepted) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
      end else if (edge_number == ENABLE_EDGE) begin
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_awaddr = 8'h00;
        axi_wdata = 32'h1;
        axi_wstrb = 4'hf;
      end
      if (read_accepted)
        axi_arvalid = 0;
      else if (edge_number == READ_EDGE) begin
        axi_arvalid = 1;
        axi_araddr = 8'h00;
      end

      // one short burst of random symbols
      eq_valid = edge_number + 1 >= START_EDGE && edge_number + 1 < START_EDGE + BURST_WORDS;
      eq_start = edge_number + 1 == START_EDGE;
      eq_end = edge_number + 1 == START_EDGE + BURST_WORDS - 1;
      eq_i = eq_valid ? {$urandom, $urandom} : '0;
      eq_q = eq_valid ? {$urandom, $urandom} : '0;
    end
  end

  // control outputs from the last reset edge on, which the synchronizers delay
  localparam int CONTROLS = 11;
  localparam string NAMES [CONTROLS] = '{"dm_valid", "dm_start", "dm_end", "dm_abort", "axi_awready",
                                         "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
                                         "axi_bresp", "axi_rresp"};

  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  int unknown_edges [CONTROLS];
  int burst_words = 0;
  int responses = 0;
  bit failed = 0;

  initial begin : check
    logic [1:0] value [CONTROLS];

    foreach (first_unknown[s]) begin
      first_unknown[s] = -1;
      unknown_edges[s] = 0;
    end

    forever begin
      @(negedge clk);
      value = '{{1'b0, dm_valid}, {1'b0, dm_start}, {1'b0, dm_end}, {1'b0, dm_abort},
                {1'b0, axi_awready}, {1'b0, axi_wready}, {1'b0, axi_bvalid}, {1'b0, axi_arready},
                {1'b0, axi_rvalid}, axi_bresp, axi_rresp};
      if (edge_number >= RESET_EDGES + SYNCHRONIZER) begin
        foreach (value[s]) begin
          if ($isunknown(value[s])) begin
            if (first_unknown[s] < 0)
              first_unknown[s] = edge_number;
            last_unknown[s] = edge_number;
            unknown_edges[s]++;
          end
        end
        burst_words += dm_valid === 1'b1;
        responses += (axi_bvalid === 1'b1) + (axi_rvalid === 1'b1);
      end
      if (edge_number == END_EDGE)
        break;
    end

    $display("resets released before edge %0d, outputs checked after edges %0d to %0d", RESET_EDGES,
             RESET_EDGES + SYNCHRONIZER, END_EDGE);
    foreach (first_unknown[s]) begin
      if (first_unknown[s] >= 0) begin
        $display("%s: X or Z after %0d edges, from edge %0d to %0d", NAMES[s], unknown_edges[s],
                 first_unknown[s], last_unknown[s]);
        failed = 1;
      end
    end
    $display("%0d burst words of %0d on dm_*, %0d cycles with a write or read response", burst_words,
             BURST_WORDS, responses);
    if (failed)
      $error("FOUR-STATE FAIL");
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
