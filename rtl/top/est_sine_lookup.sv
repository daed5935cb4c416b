module est_sine_lookup (
  input  logic [9:0] angle,
  output logic [9:0] coef_cos,
  output logic [9:0] coef_sin
);

  logic [1:0] quadrant;
  logic [8:0] offset;
  logic [8:0] offset_back;
  logic [8:0] cos_offset;
  logic [8:0] sin_offset;
  logic [8:0] cos_magnitude;
  logic [8:0] sin_magnitude;

  assign quadrant = angle[9:8];
  assign offset = {1'b0, angle[7:0]};
  assign offset_back = 9'd256 - offset;

  // odd quadrants swap the two table reads
  assign cos_offset = quadrant[0] ? offset : offset_back;
  assign sin_offset = quadrant[0] ? offset_back : offset;

  sine_rom u_cos_rom (
    .offset (cos_offset),
    .value  (cos_magnitude)
  );

  sine_rom u_sin_rom (
    .offset (sin_offset),
    .value  (sin_magnitude)
  );

  // signs by quadrant
  assign coef_cos = (quadrant[1] ^ quadrant[0]) ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  assign coef_sin = quadrant[1] ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};

endmodule
