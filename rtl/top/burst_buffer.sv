module burst_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        store,
  input  logic [63:0] store_i,
  input  logic [63:0] store_q,
  input  logic        read_wanted,
  input  logic        word_due,

  output logic [8:0]  word_time,
  output logic [63:0] read_i,
  output logic [63:0] read_q
);

  logic             write_bank;
  logic [7:0]       write_address;
  logic [8:0]       read_time;
  logic [7:0]       read_address;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][63:0] bank_low;
  logic [1:0][63:0] bank_high;
  logic             read_clk;

  // word counter, and the time of the word read now
  always_ff @(posedge clk) begin
    if (reset) begin
      word_time <= '0;
      read_time <= 9'd257;
    end else begin
      word_time <= word_time + 9'd1;
      read_time <= read_time + 9'd1;
    end
  end

  assign write_bank = word_time[0];
  assign write_address = word_time[8:1];
  assign read_address = read_time[8:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       writes_here;
    logic [7:0] address;

    assign writes_here = write_bank == 1'(b);
    assign bank_write[b] = store && writes_here;
    assign bank_read[b] = read_wanted && read_time[0] == 1'(b);
    assign address = writes_here ? write_address : read_address;

    // symbols 0 to 3
    sram_256x64 u_low (
      .clk        (clk),
      .enable     (bank_write[b] || bank_read[b]),
      .write      (bank_write[b]),
      .address    (address),
      .write_data ({store_q[31:0], store_i[31:0]}),
      .read_data  (bank_low[b])
    );

    // symbols 4 to 7
    sram_256x64 u_high (
      .clk        (clk),
      .enable     (bank_write[b] || bank_read[b]),
      .write      (bank_write[b]),
      .address    (address),
      .write_data ({store_q[63:32], store_i[63:32]}),
      .read_data  (bank_high[b])
    );

    // off while the reset is high or not yet known
    no_collision : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(bank_write[b] && bank_read[b]));
  end

  // read register, from the bank that was read in the cycle before
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (word_due || reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_i <= {bank_high[write_bank][31:0], bank_low[write_bank][31:0]};
    read_q <= {bank_high[write_bank][63:32], bank_low[write_bank][63:32]};
  end

endmodule
