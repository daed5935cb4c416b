module tile_running_sums (
  input  logic [7:0][5:0] terms,
  output logic [7:0][8:0] sums
);

  // sklansky prefix over the eight terms
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      sums[n] = 9'(terms[n]);
    end
    for (int level = 0; level < 3; level++) begin
      for (int n = 0; n < 8; n++) begin
        if (((n >> level) & 1) == 1) begin
          sums[n] = sums[n] + sums[((n >> level) << level) - 1];
        end
      end
    end
  end

endmodule
