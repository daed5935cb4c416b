module tile_coefficients (
  input  logic [11:0]       phase,
  input  logic [11:0]       test_phase,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  logic [9:0] angle;
  logic [1:0] quadrant;
  logic [8:0] offset;
  logic [8:0] offset_mirror;
  logic [8:0] table_sine;
  logic [8:0] table_cosine;

  // table index
  assign angle = 10'((phase + test_phase) >> 2);
  assign quadrant = angle[9:8];
  assign offset = {1'b0, angle[7:0]};
  assign offset_mirror = 9'd256 - offset;

  sine_rom u_sine (
    .offset (offset),
    .value  (table_sine)
  );

  sine_rom u_cosine (
    .offset (offset_mirror),
    .value  (table_cosine)
  );

  // quadrant fold
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = signed'({1'b0, table_cosine});
        sine = signed'({1'b0, table_sine});
      end
      2'd1: begin
        cosine = -signed'({1'b0, table_sine});
        sine = signed'({1'b0, table_cosine});
      end
      2'd2: begin
        cosine = -signed'({1'b0, table_cosine});
        sine = -signed'({1'b0, table_sine});
      end
      default: begin
        cosine = signed'({1'b0, table_sine});
        sine = -signed'({1'b0, table_cosine});
      end
    endcase
  end

endmodule
