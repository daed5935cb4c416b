module est_phase_gen (
  input  logic            clk,
  input  logic            load,
  input  logic            step,
  input  logic [19:0]     freq_start,
  input  logic [17:0]     freq_step,
  output logic [3:0][9:0] angle
);

  logic [19:0]      freq_double;
  logic [17:0]      triple_quarter;
  logic [3:0][17:0] phase;

  assign freq_double = {freq_start[18:0], 1'b0};
  assign triple_quarter = 18'((freq_start + freq_double) >> 2);

  // lane j holds ((4m + j) F mod 2^20) >> 2, since a step of 4F never
  // changes the two low bits or carries out of them
  always_ff @(posedge clk) begin
    if (load) begin
      phase[0] <= '0;
      phase[1] <= freq_start[19:2];
      phase[2] <= freq_start[18:1];
      phase[3] <= triple_quarter;
    end else if (step) begin
      for (int j = 0; j < 4; j++) begin
        phase[j] <= phase[j] + freq_step;
      end
    end
  end

  // b_n of each lane
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      angle[j] <= phase[j][17:8];
    end
  end

endmodule
