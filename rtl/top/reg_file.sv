module reg_file (
  input  logic         axi_clk,
  input  logic         axi_reset,
  input  logic         scan_en,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         core_reset,
  input  logic [31:0]  bursts_in,
  input  logic [31:0]  bursts_out,
  input  logic [31:0]  dropped,
  input  logic [31:0]  aborted,
  input  logic [19:0]  last_freq,
  input  logic [19:0]  last_theta,
  input  logic [1:0]   last_quadrant,

  output logic         ctrl_enable,
  output logic         ctrl_bypass,
  output logic [19:0]  fixed_freq,
  output logic [255:0] pattern,
  output logic [3:0]   clear_request
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_FIXED_FREQ = 6'h01;
  localparam logic [5:0] ADDR_CLEAR = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_PREAMBLE = 6'h04;
  localparam logic [5:0] ADDR_BURSTS_IN = 6'h0C;
  localparam logic [5:0] ADDR_BURSTS_OUT = 6'h0D;
  localparam logic [5:0] ADDR_DROPPED = 6'h0E;
  localparam logic [5:0] ADDR_ABORTED = 6'h0F;
  localparam logic [5:0] ADDR_LAST_FREQ = 6'h10;
  localparam logic [5:0] ADDR_LAST_PHASE = 6'h11;

  logic        address_held;
  logic        data_held;
  logic        address_taken;
  logic        data_taken;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_accept;
  logic        read_accept;
  logic [5:0]  write_word;
  logic [5:0]  read_word;
  logic [31:0] write_mask;
  logic [31:0] write_value;
  logic [1:0]  ctrl_word;
  logic [19:0] fixed_freq_word;
  logic [7:0][31:0] preamble_word;
  logic        bad_write;
  logic        bad_read;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        settings_clk;

  // handshakes
  // readies come from registers alone, since the port budgets leave no time
  // for a path from a valid to a ready; an address or data beat that comes
  // alone is held until its partner arrives
  assign axi_awready = !address_held && !axi_bvalid && !axi_reset;
  assign axi_wready = !data_held && !axi_bvalid && !axi_reset;
  assign address_taken = axi_awvalid && axi_awready;
  assign data_taken = axi_wvalid && axi_wready;
  assign write_accept = (address_taken || address_held) && (data_taken || data_held);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held || address_taken) && !write_accept;
      data_held <= (data_held || data_taken) && !write_accept;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_taken) begin
      held_address <= axi_awaddr;
    end
    if (data_taken) begin
      held_data <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
  end

  assign write_address = address_held ? held_address : axi_awaddr;
  assign write_data = data_held ? held_data : axi_wdata;
  assign write_strobe = data_held ? held_strobe : axi_wstrb;

  assign axi_arready = !axi_rvalid && !axi_reset;
  assign read_accept = axi_arvalid && axi_arready;

  assign write_word = write_address[7:2];
  assign read_word = axi_araddr[7:2];

  for (genvar b = 0; b < 4; b++) begin : g_lane
    assign write_mask[8*b +: 8] = {8{write_strobe[b]}};
  end

  assign write_value = write_data & write_mask;

  // settings, written with byte lanes
  // the gate opens only for a write handshake or the reset
  clock_gate u_settings_gate (
    .clk       (axi_clk),
    .enable    (write_accept || axi_reset),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (axi_reset) begin
      ctrl_word <= '0;
      fixed_freq_word <= '0;
      preamble_word <= '0;
    end else begin
      if (write_word == ADDR_CTRL)
        ctrl_word <= (ctrl_word & ~write_mask[1:0]) | write_value[1:0];
      if (write_word == ADDR_FIXED_FREQ)
        fixed_freq_word <= (fixed_freq_word & ~write_mask[19:0]) | write_value[19:0];
      for (int r = 0; r < 8; r++) begin
        if (write_word == ADDR_PREAMBLE + 6'(r))
          preamble_word[r] <= (preamble_word[r] & ~write_mask) | write_value;
      end
    end
  end

  assign ctrl_enable = ctrl_word[0];
  assign ctrl_bypass = ctrl_word[1];
  assign fixed_freq = fixed_freq_word;
  assign pattern = preamble_word;

  // clear request, high for one AXI cycle
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      clear_request <= '0;
    else if (write_accept && write_word == ADDR_CLEAR && write_strobe[0])
      clear_request <= write_data[3:0];
    else
      clear_request <= '0;
  end

  // write response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_bvalid <= 1'b0;
      bad_write <= 1'b0;
    end else if (write_accept) begin
      axi_bvalid <= 1'b1;
      bad_write <= write_word > ADDR_LAST_PHASE;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  assign axi_bresp = bad_write ? RESP_SLVERR : RESP_OKAY;

  // read data, as the registers stand before the handshake edge
  // core registers read 0 while the core is in reset
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    unique case (read_word)
      ADDR_CTRL: read_value = {30'd0, ctrl_word};
      ADDR_FIXED_FREQ: read_value = {12'd0, fixed_freq_word};
      ADDR_CLEAR: read_value = '0;
      ADDR_STATUS: read_value = {31'd0, core_reset};
      ADDR_PREAMBLE + 6'd0: read_value = preamble_word[0];
      ADDR_PREAMBLE + 6'd1: read_value = preamble_word[1];
      ADDR_PREAMBLE + 6'd2: read_value = preamble_word[2];
      ADDR_PREAMBLE + 6'd3: read_value = preamble_word[3];
      ADDR_PREAMBLE + 6'd4: read_value = preamble_word[4];
      ADDR_PREAMBLE + 6'd5: read_value = preamble_word[5];
      ADDR_PREAMBLE + 6'd6: read_value = preamble_word[6];
      ADDR_PREAMBLE + 6'd7: read_value = preamble_word[7];
      ADDR_BURSTS_IN: read_value = core_reset ? '0 : bursts_in;
      ADDR_BURSTS_OUT: read_value = core_reset ? '0 : bursts_out;
      ADDR_DROPPED: read_value = core_reset ? '0 : dropped;
      ADDR_ABORTED: read_value = core_reset ? '0 : aborted;
      ADDR_LAST_FREQ: read_value = core_reset ? '0 : {12'd0, last_freq};
      ADDR_LAST_PHASE: read_value = core_reset ? '0 : {10'd0, last_quadrant, last_theta};
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_rvalid <= 1'b0;
    end else if (read_accept) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // loaded while no read is pending, so that the handshake edge takes the last value
  always_ff @(posedge axi_clk) begin
    if (axi_arready) begin
      axi_rdata <= read_value;
    end
  end

  // the response code is a control output, so it is known from the reset on
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      bad_read <= 1'b0;
    else if (axi_arready)
      bad_read <= !read_mapped;
  end

  assign axi_rresp = bad_read ? RESP_SLVERR : RESP_OKAY;

endmodule
