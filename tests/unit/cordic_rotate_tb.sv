`timescale 1ns / 1ps

module cordic_rotate_tb;

  localparam int ANGLES = 65536;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        start;
  logic [15:0] angle;
  logic        done;
  logic [15:0] cos_out;
  logic [15:0] sin_out;

  logic [31:0] expected [ANGLES];
  int          errors;
  int          worst;

  always #4 clk = !clk;

  cordic_rotate dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .angle   (angle),
    .done    (done),
    .cos_out (cos_out),
    .sin_out (sin_out)
  );

  initial begin
    $readmemh("tests/cases/cordic_rotate.hex", expected);
    rst_n = 1'b0;
    start = 1'b0;
    angle = 16'd0;
    errors = 0;
    worst = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int a = 0; a < ANGLES; a++) begin
      int cycles;
      start <= 1'b1;
      angle <= 16'(a);
      @(posedge clk);
      start <= 1'b0;
      angle <= 16'hxxxx;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      if ({cos_out, sin_out} !== expected[a]) begin
        if (errors < 10) begin
          $display("angle %04x: got %04x %04x, expected %08x", a, cos_out, sin_out, expected[a]);
        end
        errors++;
      end
    end

    $display("cordic_rotate: %0d angles, %0d mismatches, start to done %0d cycles", ANGLES, errors, worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "cordic_rotate_tb timed out");
  end

endmodule
