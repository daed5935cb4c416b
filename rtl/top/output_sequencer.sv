module output_sequencer
  import dingo_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic [8:0]      word_time,

  input  logic [1:0]      slot_valid,
  input  logic [1:0][8:0] slot_start,
  input  logic [1:0]      slot_closed,
  input  logic [1:0][8:0] slot_end,
  input  logic [1:0]      slot_cut,

  output logic            release_valid,
  output logic            release_slot,
  output logic            word_due,
  output logic            burst_first,

  output logic            read_valid,
  output logic            read_first,
  output logic            read_last,
  output logic            read_cut,
  output logic            read_segment_start,
  output logic            read_segment_end,
  output logic            read_preamble,
  output logic            read_payload_first
);

  logic [8:0] due_time;
  logic [1:0] start_match;
  logic       sending;
  logic       sending_slot;
  logic [4:0] next_index;
  logic [4:0] incremented;
  logic       slot;
  logic       last;

  // time of the word that the buffer presents now, 256 cycles back
  assign due_time = word_time ^ 9'h100;

  always_comb begin
    for (int s = 0; s < 2; s++)
      start_match[s] = slot_valid[s] && slot_start[s] == due_time;
  end

  assign burst_first = !sending && |start_match;
  assign word_due = sending || |start_match;
  assign slot = sending ? sending_slot : start_match[1];
  assign last = word_due && slot_closed[slot] && slot_end[slot] == due_time;

  assign release_valid = last;
  assign release_slot = slot;

  // index of the next word, held at 17
  assign incremented = next_index + 5'(next_index <= 5'(PREAMBLE_WORDS));

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      sending_slot <= 1'b0;
      next_index <= '0;
    end else begin
      sending <= word_due && !last;
      if (burst_first) begin
        sending_slot <= slot;
        next_index <= 5'd1;
      end else if (sending) begin
        next_index <= incremented;
      end
    end
  end

  // framing of the word entering the read register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_cut <= 1'b0;
      read_segment_start <= 1'b0;
      read_segment_end <= 1'b0;
      read_preamble <= 1'b0;
      read_payload_first <= 1'b0;
    end else begin
      read_valid <= word_due;
      read_first <= burst_first;
      read_last <= last;
      read_cut <= last && slot_cut[slot];
      read_segment_start <= burst_first || (sending && next_index == 5'(PREAMBLE_WORDS));
      read_segment_end <= last || (sending && next_index == 5'(PREAMBLE_WORDS - 1));
      read_preamble <= burst_first || (sending && next_index < 5'(PREAMBLE_WORDS));
      read_payload_first <= sending && next_index == 5'(PREAMBLE_WORDS);
    end
  end

endmodule
