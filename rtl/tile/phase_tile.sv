module phase_tile
  import dingo_pkg::*;
(
  input  logic        clk,
  input  logic        bc_valid,
  input  logic        bc_start,
  input  logic        bc_end,
  input  logic        bc_flush,
  input  logic [63:0] bc_i,
  input  logic [63:0] bc_q,
  input  logic [95:0] bc_phase,
  input  logic [3:0]  tile_index,

  output logic [71:0] tr_metric,
  output logic [47:0] tr_i,
  output logic [47:0] tr_q,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
