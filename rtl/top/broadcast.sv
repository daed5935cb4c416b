module broadcast
  import dingo_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush_request,

  input  logic        read_valid,
  input  logic        read_segment_start,
  input  logic        read_segment_end,
  input  logic [63:0] read_i,
  input  logic [63:0] read_q,
  input  logic [95:0] read_phase,

  output logic        bc_valid,
  output logic        bc_start,
  output logic        bc_end,
  output logic        bc_flush,
  output logic [63:0] bc_i,
  output logic [63:0] bc_q,
  output logic [95:0] bc_phase
);

  logic send;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 1'b0;
      bc_start <= 1'b0;
      bc_end <= 1'b0;
    end else begin
      bc_valid <= read_valid;
      bc_start <= read_segment_start;
      bc_end <= read_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    bc_flush <= flush_request;
  end

  // data are zero outside a burst, so the gate stays open one word longer
  assign send = read_valid && !reset;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (read_valid || bc_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_i <= send ? read_i : '0;
    bc_q <= send ? read_q : '0;
    bc_phase <= send ? read_phase : '0;
  end

endmodule
