module tile_saturate (
  input  logic signed [7:0] value,
  output logic [5:0]        saturated
);

  always_comb begin
    if (value > 8'sd31) begin
      saturated = 6'b011111;
    end else if (value < -8'sd32) begin
      saturated = 6'b100000;
    end else begin
      saturated = value[5:0];
    end
  end

endmodule
