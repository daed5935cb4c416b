module estimate_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        done,
  input  logic [19:0] freq,
  input  logic [19:0] theta,
  input  logic [1:0]  quadrant,
  input  logic [19:0] remainder,
  output logic [19:0] last_freq,
  output logic [19:0] last_theta,
  output logic [1:0]  last_quadrant,
  output logic [19:0] seed_remainder
);

  logic estimate_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (done || reset),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (reset) begin
      last_freq <= '0;
      last_theta <= '0;
      last_quadrant <= '0;
    end else begin
      last_freq <= freq;
      last_theta <= theta;
      last_quadrant <= quadrant;
    end
  end

  always_ff @(posedge estimate_clk) begin
    seed_remainder <= remainder;
  end

endmodule
