module burst_descriptors (
  input  logic           clk,
  input  logic           reset,
  input  logic [8:0]     word_time,

  input  logic           burst_open,
  input  logic           burst_complete,
  input  logic           burst_cut,
  input  logic           burst_drop,

  input  logic           release_valid,
  input  logic           release_slot,

  output logic [1:0]     slot_valid,
  output logic [1:0][8:0] slot_start,
  output logic [1:0]     slot_closed,
  output logic [1:0][8:0] slot_end,
  output logic [1:0]     slot_cut
);

  logic open_slot;
  logic free_slot;

  assign free_slot = slot_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_start <= '0;
      slot_closed <= '0;
      slot_end <= '0;
      slot_cut <= '0;
      open_slot <= 1'b0;
    end else begin
      if (release_valid)
        slot_valid[release_slot] <= 1'b0;

      if (burst_open) begin
        slot_valid[free_slot] <= 1'b1;
        slot_start[free_slot] <= word_time;
        slot_closed[free_slot] <= 1'b0;
        slot_cut[free_slot] <= 1'b0;
        open_slot <= free_slot;
      end

      if (burst_complete) begin
        slot_closed[open_slot] <= 1'b1;
        slot_end[open_slot] <= word_time;
      end

      // a cut burst ends on the word before the fault
      if (burst_cut) begin
        slot_closed[open_slot] <= 1'b1;
        slot_end[open_slot] <= word_time - 9'd1;
        slot_cut[open_slot] <= 1'b1;
      end

      if (burst_drop)
        slot_valid[open_slot] <= 1'b0;
    end
  end

  // off while the reset is high or not yet known
  slot_free_at_open : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    burst_open |-> !(&slot_valid));

endmodule
