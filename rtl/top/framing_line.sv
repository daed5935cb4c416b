module framing_line
  import dingo_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       valid,
  input  logic       first,
  input  logic       last,
  input  logic       cut,
  input  logic       preamble,
  input  logic       payload_first,
  input  logic [1:0] quadrant,

  output logic [TILE_DEPTH+SELECT_DEPTH:0] stage_valid,

  output logic       unwrap_first,
  output logic       unwrap_preamble,
  output logic       unwrap_payload_first,
  output logic [1:0] unwrap_quadrant,

  output logic       output_first,
  output logic       output_last,
  output logic       output_cut
);

  // from the broadcast register to the unwrap register
  localparam int STAGES = TILE_DEPTH + SELECT_DEPTH + 1;
  localparam int UNWRAP_STAGE = STAGES - 2;
  localparam int OUTPUT_STAGE = STAGES - 1;

  logic [STAGES-1:0]          stage_first;
  logic [STAGES-1:0]          stage_last;
  logic [STAGES-1:0]          stage_cut;
  logic [UNWRAP_STAGE:0]      stage_preamble;
  logic [UNWRAP_STAGE:0]      stage_payload_first;
  logic [UNWRAP_STAGE:0][1:0] stage_quadrant;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_cut <= '0;
      stage_preamble <= '0;
      stage_payload_first <= '0;
      stage_quadrant <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], valid};
      stage_first <= {stage_first[STAGES-2:0], first};
      stage_last <= {stage_last[STAGES-2:0], last};
      stage_cut <= {stage_cut[STAGES-2:0], cut};
      stage_preamble <= {stage_preamble[UNWRAP_STAGE-1:0], preamble};
      stage_payload_first <= {stage_payload_first[UNWRAP_STAGE-1:0], payload_first};
      stage_quadrant <= {stage_quadrant[UNWRAP_STAGE-1:0], quadrant};
    end
  end

  assign unwrap_first = stage_first[UNWRAP_STAGE];
  assign unwrap_preamble = stage_preamble[UNWRAP_STAGE];
  assign unwrap_payload_first = stage_payload_first[UNWRAP_STAGE];
  assign unwrap_quadrant = stage_quadrant[UNWRAP_STAGE];

  assign output_first = stage_first[OUTPUT_STAGE];
  assign output_last = stage_last[OUTPUT_STAGE];
  assign output_cut = stage_cut[OUTPUT_STAGE];

endmodule
