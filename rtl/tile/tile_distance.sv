module tile_distance (
  input  logic [3:0] rot_i,
  input  logic [3:0] rot_q,
  output logic [5:0] distance
);

  logic signed [3:0] error_i;
  logic signed [3:0] error_q;
  logic [6:0] square_i;
  logic [6:0] square_q;
  logic [7:0] energy;

  // error to the nearest grid point
  assign error_i = signed'({~rot_i[3], rot_i[2:0]});
  assign error_q = signed'({~rot_q[3], rot_q[2:0]});

  assign square_i = 7'(8'(error_i) * 8'(error_i));
  assign square_q = 7'(8'(error_q) * 8'(error_q));
  assign energy = 8'(square_i) + 8'(square_q);

  assign distance = (energy > 8'd63) ? 6'd63 : energy[5:0];

endmodule
