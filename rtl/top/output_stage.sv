module output_stage
  import dingo_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic        cut,
  input  logic [47:0] symbol_i,
  input  logic [47:0] symbol_q,

  output logic        dm_valid,
  output logic        dm_start,
  output logic        dm_end,
  output logic        dm_abort,
  output logic [47:0] dm_i,
  output logic [47:0] dm_q,
  output logic        delivered
);

  logic send;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      dm_valid <= 1'b0;
      dm_start <= 1'b0;
      dm_end <= 1'b0;
      dm_abort <= 1'b0;
    end else begin
      dm_valid <= valid;
      dm_start <= valid && first;
      dm_end <= valid && last;
      dm_abort <= valid && last && cut;
    end
  end

  // symbols are zero outside a burst, so the gate stays open one word longer
  assign send = valid && !reset;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (valid || dm_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dm_i <= send ? symbol_i : '0;
    dm_q <= send ? symbol_q : '0;
  end

  assign delivered = send && last && !cut;

endmodule
