module reset_control
  import dingo_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_reset,
  output logic axi_reset,
  output logic flush
);

  logic       core_released;
  logic       axi_released;
  logic [4:0] flush_count;

  sync_2ff u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_released)
  );

  sync_2ff u_axi_sync (
    .clk      (axi_clk),
    .async_in (axi_rst_n),
    .sync_out (axi_released)
  );

  assign core_reset = !core_released;
  assign axi_reset = !axi_released;

  // flush tail after the last reset edge
  always_ff @(posedge clk) begin
    if (core_reset)
      flush_count <= 5'(FLUSH_CYCLES);
    else if (flush_count != '0)
      flush_count <= flush_count - 5'd1;
  end

  assign flush = core_reset || (flush_count != '0);

endmodule
