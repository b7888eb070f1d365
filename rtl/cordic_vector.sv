module cordic_vector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] x_in,
  input  logic [15:0] y_in,
  input  logic [15:0] angle_in,
  output logic        done,
  output logic [15:0] angle
);

  localparam int ITERATIONS = 14;

  logic               busy;
  logic [3:0]         step;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0]        z;

  logic signed [17:0] x_start;
  logic signed [17:0] y_start;
  logic [15:0]        z_start;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [15:0]        step_angle;

  // left half plane folded by a quarter turn, the angle accumulates onto angle_in
  always_comb begin
    x_start = 18'(signed'(x_in));
    y_start = 18'(signed'(y_in));
    z_start = angle_in;
    if (x_in[15] && !y_in[15]) begin
      x_start = 18'(signed'(y_in));
      y_start = -18'(signed'(x_in));
      z_start = angle_in + 16'd16384;
    end else if (x_in[15]) begin
      x_start = -18'(signed'(y_in));
      y_start = 18'(signed'(x_in));
      z_start = angle_in + 16'd49152;
    end
  end

  // atan(2^-i) in units of 2^-16 turn
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 4'(ITERATIONS - 1);
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= step != 4'(ITERATIONS - 1);
        step <= step + 4'd1;
      end
    end
  end

  // one micro-rotation per cycle, driven towards y = 0
  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_start;
      y <= y_start;
      z <= z_start;
    end else if (busy) begin
      if (!y[17]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign angle = z;

endmodule
