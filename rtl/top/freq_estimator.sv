module freq_estimator
  import dingo_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [3:0]   word_index,
  input  logic [63:0]  word_i,
  input  logic [63:0]  word_q,
  input  logic [255:0] pattern,
  input  logic         bypass,
  input  logic [19:0]  fixed_freq,
  input  logic         cancel,
  output logic         done,
  output logic [19:0]  freq,
  output logic [19:0]  theta,
  output logic [1:0]   quadrant,
  output logic [19:0]  remainder
);

  localparam int FIRST_LAST = 8 * PREAMBLE_WORDS - 1;
  localparam int SECOND_LAST = 2 * PREAMBLE_WORDS - 1;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    FIRST_WAIT,
    SECOND,
    SECOND_WAIT
  } state_t;

  state_t state;

  logic [6:0]      count;
  logic            start;
  logic            run_first;
  logic            run_second;
  logic            count_last;
  logic            freq_load;
  logic [19:0]     freq_start;
  logic [19:0]     freq_work;
  logic [4:0]      read_index;
  logic [31:0]     quad_i;
  logic [31:0]     quad_q;
  logic [31:0]     fetch_i;
  logic [31:0]     fetch_q;
  logic [7:0]      fetch_pattern;
  logic [1:0]      fetch_lane;
  logic [3:0][9:0] z_i;
  logic [3:0][9:0] z_q;
  logic [3:0][9:0] lane_angle;
  logic [25:0]     diff_i;
  logic [25:0]     diff_q;
  logic [25:0]     phasor_i;
  logic [25:0]     phasor_q;
  logic [4:0]      stage_valid;
  logic [4:0]      stage_first;
  logic [4:0]      stage_head;
  logic [4:0]      stage_last;
  logic            first_ready;
  logic            second_ready;
  logic            sum_ready;
  logic            sum_first;
  logic [31:0]     cordic_x;
  logic [31:0]     cordic_y;
  logic            cordic_valid;
  logic [19:0]     cordic_angle;
  logic            finish;

  // sequencing
  assign start = word_valid && word_index == 4'd0 && !cancel;
  assign run_first = state == FIRST && !bypass;
  assign run_second = state == SECOND;
  assign count_last = run_first ? count == 7'(FIRST_LAST) : count == 7'(SECOND_LAST);

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      state <= IDLE;
      count <= '0;
    end else if (start) begin
      state <= FIRST;
      count <= '0;
    end else begin
      case (state)
        FIRST: begin
          if (bypass) begin
            state <= SECOND;
            count <= '0;
          end else begin
            count <= count + 7'd1;
            if (count_last) begin
              state <= FIRST_WAIT;
            end
          end
        end
        FIRST_WAIT: begin
          if (cordic_valid) begin
            state <= SECOND;
            count <= '0;
          end
        end
        SECOND: begin
          count <= count + 7'd1;
          if (count_last) begin
            state <= SECOND_WAIT;
          end
        end
        SECOND_WAIT: begin
          if (cordic_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // frequency for the second pass
  assign freq_load = (state == FIRST && bypass) || (state == FIRST_WAIT && cordic_valid);
  assign freq_start = state == FIRST ? fixed_freq : cordic_angle;

  always_ff @(posedge clk) begin
    if (freq_load) begin
      freq_work <= freq_start;
    end
  end

  est_phase_gen u_phase (
    .clk        (clk),
    .load       (freq_load),
    .step       (run_second),
    .freq_start (freq_start),
    .freq_step  (freq_work[17:0]),
    .angle      (lane_angle)
  );

  // symbol fetch
  // the index decodes registers only, as it selects from 2,048 bits
  assign read_index = state == SECOND ? count[4:0] : count[6:2];

  preamble_capture u_capture (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_index (word_index),
    .word_i     (word_i),
    .word_q     (word_q),
    .quad_index (read_index),
    .quad_i     (quad_i),
    .quad_q     (quad_q)
  );

  always_ff @(posedge clk) begin
    fetch_i <= quad_i;
    fetch_q <= quad_q;
    fetch_pattern <= pattern[8*read_index +: 8];
    fetch_lane <= count[1:0];
  end

  // known-data removal
  for (genvar j = 0; j < 4; j++) begin : g_lane
    est_known_data u_remove (
      .y_i          (fetch_i[8*j +: 8]),
      .y_q          (fetch_q[8*j +: 8]),
      .pattern_bits (fetch_pattern[2*j +: 2]),
      .z_i          (z_i[j]),
      .z_q          (z_q[j])
    );
  end

  // stage flags
  // the second pass sums one stage later than the first, after its partial
  // sum of the four lanes
  assign first_ready = stage_valid[3] && stage_first[3] && stage_last[3];
  assign second_ready = stage_valid[4] && !stage_first[4] && stage_last[4];

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_head <= '0;
      stage_last <= '0;
      sum_ready <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], run_first || run_second};
      stage_first <= {stage_first[3:0], run_first};
      stage_head <= {stage_head[3:0], count == 7'd0};
      stage_last <= {stage_last[3:0], count_last};
      sum_ready <= first_ready || second_ready;
      sum_first <= first_ready;
    end
  end

  est_first_pass u_first (
    .clk        (clk),
    .z_i        (z_i),
    .z_q        (z_q),
    .lane       (fetch_lane),
    .accumulate (stage_valid[3] && stage_first[3]),
    .head       (stage_head[3]),
    .sum_i      (diff_i),
    .sum_q      (diff_q)
  );

  est_second_pass u_second (
    .clk        (clk),
    .z_i        (z_i),
    .z_q        (z_q),
    .angle      (lane_angle),
    .accumulate (stage_valid[4] && !stage_first[4]),
    .head       (stage_head[4]),
    .sum_i      (phasor_i),
    .sum_q      (phasor_q)
  );

  // angle of D, then of S
  assign cordic_x = sum_first ? {{6{diff_i[25]}}, diff_i} : {{6{phasor_i[25]}}, phasor_i};
  assign cordic_y = sum_first ? {{6{diff_q[25]}}, diff_q} : {{6{phasor_q[25]}}, phasor_q};

  cordic_vector u_cordic (
    .clk     (clk),
    .reset   (reset),
    .abort   (cancel),
    .load    (sum_ready),
    .x_start (cordic_x),
    .y_start (cordic_y),
    .valid   (cordic_valid),
    .angle   (cordic_angle)
  );

  // results
  assign finish = state == SECOND_WAIT && cordic_valid && !cancel;

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      freq <= freq_work;
      theta <= cordic_angle;
    end
  end

  // nearest quarter turn, halfway rounds up
  assign quadrant = theta[19:18] + {1'b0, theta[17]};
  assign remainder = {{2{theta[17]}}, theta[17:0]};

endmodule
