module cordic_vector (
  input  logic        clk,
  input  logic        reset,
  input  logic        abort,
  input  logic        load,
  input  logic [31:0] x_start,
  input  logic [31:0] y_start,
  output logic        valid,
  output logic [19:0] angle
);

  localparam int ITERATIONS = 18;

  logic signed [31:0] x;
  logic signed [31:0] y;
  logic signed [31:0] x_start_signed;
  logic signed [31:0] y_start_signed;
  logic signed [31:0] x_shifted;
  logic signed [31:0] y_shifted;
  logic [19:0]        step_angle;
  logic [4:0]         iteration;
  logic               busy;
  logic               last;

  assign x_start_signed = x_start;
  assign y_start_signed = y_start;

  // round(2^20 atan(2^-i) / 2pi)
  always_comb begin
    case (iteration)
      5'd0:    step_angle = 20'd131072;
      5'd1:    step_angle = 20'd77376;
      5'd2:    step_angle = 20'd40884;
      5'd3:    step_angle = 20'd20753;
      5'd4:    step_angle = 20'd10417;
      5'd5:    step_angle = 20'd5213;
      5'd6:    step_angle = 20'd2607;
      5'd7:    step_angle = 20'd1304;
      5'd8:    step_angle = 20'd652;
      5'd9:    step_angle = 20'd326;
      5'd10:   step_angle = 20'd163;
      5'd11:   step_angle = 20'd81;
      5'd12:   step_angle = 20'd41;
      5'd13:   step_angle = 20'd20;
      5'd14:   step_angle = 20'd10;
      5'd15:   step_angle = 20'd5;
      5'd16:   step_angle = 20'd3;
      5'd17:   step_angle = 20'd1;
      default: step_angle = 20'd0;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // pre-rotation by a half turn, then one micro-rotation a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      if (x_start_signed < 0) begin
        x <= -x_start_signed;
        y <= -y_start_signed;
        angle <= 20'h80000;
      end else begin
        x <= x_start_signed;
        y <= y_start_signed;
        angle <= '0;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - step_angle;
      end
    end
  end

  // iteration count
  assign last = iteration == 5'(ITERATIONS - 1);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      busy <= 1'b0;
      iteration <= '0;
      valid <= 1'b0;
    end else begin
      valid <= busy && last;
      if (load) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        busy <= !last;
        iteration <= iteration + 5'd1;
      end
    end
  end

endmodule
