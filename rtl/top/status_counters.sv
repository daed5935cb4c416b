module status_counters (
  input  logic        clk,
  input  logic        reset,

  input  logic        count_attempt,
  input  logic        count_delivered,
  input  logic        count_dropped,
  input  logic        count_aborted,
  input  logic [3:0]  clear_request,

  output logic [31:0] bursts_in,
  output logic [31:0] bursts_out,
  output logic [31:0] dropped,
  output logic [31:0] aborted
);

  logic [3:0]       clear_seen;
  logic [3:0]       clear;
  logic [3:0]       event_seen;
  logic [3:0][31:0] count;

  // one core-cycle pulse per request
  // reset sets the seen bits, so a request that is high across a reset does not act
  always_ff @(posedge clk) begin
    if (reset)
      clear_seen <= '1;
    else
      clear_seen <= clear_request;
  end

  assign clear = clear_request & ~clear_seen;

  // the clear acts first, then the event counts
  assign event_seen = {count_aborted, count_dropped, count_delivered, count_attempt};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic [31:0] incremented;

    assign incremented = count[c] + 32'd1;

    always_ff @(posedge clk) begin
      if (reset)
        count[c] <= '0;
      else if (clear[c])
        count[c] <= 32'(event_seen[c]);
      else if (event_seen[c])
        count[c] <= incremented;
    end
  end

  assign bursts_in = count[0];
  assign bursts_out = count[1];
  assign dropped = count[2];
  assign aborted = count[3];

endmodule
