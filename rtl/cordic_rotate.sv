module cordic_rotate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] angle,
  output logic        done,
  output logic [15:0] cos_out,
  output logic [15:0] sin_out
);

  localparam int ITERATIONS = 14;

  // round(16384 / 1.646760258), the gain of 14 iterations
  localparam logic signed [17:0] X_START = 18'sd9949;

  logic               busy;
  logic [3:0]         step;
  logic               flip;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic [15:0]        z;

  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic [15:0]        step_angle;
  logic               left_half;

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

  assign left_half = angle[15] ^ angle[14];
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

  // left half plane turned by half a turn, outputs negated at the end
  always_ff @(posedge clk) begin
    if (start) begin
      flip <= left_half;
      x <= X_START;
      y <= 18'sd0;
      z <= {angle[15] ^ left_half, angle[14:0]};
    end else if (busy) begin
      if (!z[15]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end
    end
  end

  assign cos_out = flip ? 16'(-x) : 16'(x);
  assign sin_out = flip ? 16'(-y) : 16'(y);

endmodule
