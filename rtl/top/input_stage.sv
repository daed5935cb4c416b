module input_stage
  import dingo_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        eq_valid,
  input  logic        eq_start,
  input  logic        eq_end,
  input  logic [63:0] eq_i,
  input  logic [63:0] eq_q,
  input  logic        enable,

  output logic [63:0] word_i,
  output logic [63:0] word_q,
  output logic        store,
  output logic        preamble_valid,
  output logic [3:0]  preamble_index,

  output logic        burst_open,
  output logic        burst_complete,
  output logic        burst_cut,
  output logic        burst_drop,

  output logic        count_attempt,
  output logic        count_dropped,
  output logic        count_aborted
);

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_OPEN    = 2'd1,
    STATE_DISCARD = 2'd2
  } input_state_e;

  input_state_e state;
  input_state_e next_state;

  logic        sampled_valid;
  logic        sampled_start;
  logic        sampled_end;
  logic [8:0]  burst_age;
  logic        word_start;
  logic        word_end;
  logic        spaced;
  logic        head_left;
  logic        short_burst;
  logic        preamble_word;

  // input register, without reset so that the word sampled at the last reset edge is kept
  always_ff @(posedge clk) begin
    sampled_valid <= eq_valid;
    sampled_start <= eq_start;
    sampled_end <= eq_end;
    word_i <= eq_i;
    word_q <= eq_q;
  end

  assign word_start = sampled_valid && sampled_start;
  assign word_end = sampled_valid && sampled_end;

  // age of the last burst that opened, held at 256
  always_ff @(posedge clk) begin
    if (reset)
      burst_age <= 9'd256;
    else if (burst_open)
      burst_age <= 9'd1;
    else if (!burst_age[8])
      burst_age <= burst_age + 9'd1;
  end

  assign spaced = burst_age >= 9'(MIN_SPACING);
  assign head_left = burst_age >= 9'(BUFFER_DELAY);
  assign short_burst = burst_age < 9'(MIN_LENGTH - 1);
  assign preamble_word = burst_age < 9'(PREAMBLE_WORDS);

  // burst rules
  always_comb begin
    next_state = state;
    burst_open = 1'b0;
    burst_complete = 1'b0;
    burst_cut = 1'b0;
    burst_drop = 1'b0;
    count_attempt = 1'b0;
    count_dropped = 1'b0;
    count_aborted = 1'b0;

    if (!reset) begin
      unique case (state)
        STATE_IDLE,
        STATE_DISCARD: begin
          if (word_start && enable) begin
            count_attempt = 1'b1;
            if (!spaced || word_end) begin
              count_dropped = 1'b1;
              next_state = word_end ? STATE_IDLE : STATE_DISCARD;
            end else begin
              burst_open = 1'b1;
              next_state = STATE_OPEN;
            end
          end else if (state == STATE_DISCARD && word_end) begin
            next_state = STATE_IDLE;
          end
        end

        STATE_OPEN: begin
          if (!sampled_valid || sampled_start) begin
            next_state = STATE_DISCARD;
            if (head_left) begin
              burst_cut = 1'b1;
              count_aborted = 1'b1;
            end else begin
              burst_drop = 1'b1;
              count_dropped = 1'b1;
            end
          end else if (sampled_end) begin
            next_state = STATE_IDLE;
            if (short_burst) begin
              burst_drop = 1'b1;
              count_dropped = 1'b1;
            end else begin
              burst_complete = 1'b1;
            end
          end
        end

        default: next_state = STATE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= STATE_IDLE;
    else
      state <= next_state;
  end

  // buffer write and preamble words
  assign store = burst_open || (!reset && state == STATE_OPEN);

  assign preamble_valid = burst_open
                       || (!reset && state == STATE_OPEN && sampled_valid && !sampled_start
                           && !sampled_end && preamble_word);

  assign preamble_index = burst_open ? 4'd0 : burst_age[3:0];

endmodule
