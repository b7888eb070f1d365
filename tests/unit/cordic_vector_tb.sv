`timescale 1ns / 1ps

module cordic_vector_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        start;
  logic [15:0] x_in;
  logic [15:0] y_in;
  logic [15:0] angle_in;
  logic        done;
  logic [15:0] angle;

  logic [63:0] cases [100001];
  int          count;
  int          errors;
  int          worst;

  always #4 clk = !clk;

  cordic_vector dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .x_in     (x_in),
    .y_in     (y_in),
    .angle_in (angle_in),
    .done     (done),
    .angle    (angle)
  );

  initial begin
    $readmemh("tests/cases/cordic_vector.hex", cases);
    count = int'(cases[0]);

    rst_n = 1'b0;
    start = 1'b0;
    errors = 0;
    worst = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int k = 0; k < count; k++) begin
      int cycles;
      start <= 1'b1;
      {x_in, y_in, angle_in} <= cases[k + 1][63:16];
      @(posedge clk);
      start <= 1'b0;
      {x_in, y_in, angle_in} <= 48'hx;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      if (angle !== cases[k + 1][15:0]) begin
        if (errors < 10) begin
          $display("case %0d x %04x y %04x offset %04x: got %04x, expected %04x",
                   k, cases[k + 1][63:48], cases[k + 1][47:32], cases[k + 1][31:16], angle, cases[k + 1][15:0]);
        end
        errors++;
      end
    end

    $display("cordic_vector: %0d inputs, %0d mismatches, start to done %0d cycles", count, errors, worst);
    if (errors == 0 && count > 20000) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "cordic_vector_tb timed out");
  end

endmodule
