module product_sum_check #(
  parameter int COUNT = 2,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 32
) (
  output int errors
);

  logic [COUNT-1:0][A_WIDTH-1:0] multiplicand;
  logic [COUNT-1:0][B_WIDTH-1:0] multiplier;
  logic [COUNT-1:0]              negate;
  logic [OUT_WIDTH-1:0]          sum;
  logic [OUT_WIDTH-1:0]          carry;

  product_sum #(
    .COUNT(COUNT),
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_product_sum (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .negate(negate),
    .sum(sum),
    .carry(carry)
  );

  initial begin
    errors = 0;
    for (int trial = 0; trial < 20000; trial++) begin
      longint expected;
      logic [OUT_WIDTH-1:0] result;
      expected = 0;
      for (int product = 0; product < COUNT; product++) begin
        longint a;
        longint b;
        // corner values in the first trials
        if (trial < 16) begin
          multiplicand[product] = trial[0] ? {1'b1, {(A_WIDTH - 1){1'b0}}} : {1'b0, {(A_WIDTH - 1){1'b1}}};
          multiplier[product] = trial[1] ? {1'b1, {(B_WIDTH - 1){1'b0}}} : {1'b0, {(B_WIDTH - 1){1'b1}}};
          negate[product] = trial[2 + product % 2];
        end else begin
          multiplicand[product] = A_WIDTH'({$urandom, $urandom});
          multiplier[product] = B_WIDTH'({$urandom, $urandom});
          negate[product] = 1'($urandom);
        end
        a = longint'(signed'(multiplicand[product]));
        b = longint'(signed'(multiplier[product]));
        expected += negate[product] ? -(a * b) : a * b;
      end
      #1;
      result = sum + carry;
      if (result !== OUT_WIDTH'(expected)) begin
        errors++;
        if (errors < 5) begin
          $display("product_sum %0d %0d %0d: got %h expected %h", COUNT, A_WIDTH, B_WIDTH, result, OUT_WIDTH'(expected));
        end
      end
    end
  end

endmodule

module product_sum_tb;

  int errors [4];

  product_sum_check #(.COUNT(2), .A_WIDTH(16), .B_WIDTH(16), .OUT_WIDTH(32)) u_rotation (.errors(errors[0]));
  product_sum_check #(.COUNT(4), .A_WIDTH(18), .B_WIDTH(12), .OUT_WIDTH(33)) u_weights (.errors(errors[1]));
  product_sum_check #(.COUNT(4), .A_WIDTH(12), .B_WIDTH(12), .OUT_WIDTH(27)) u_residual (.errors(errors[2]));
  product_sum_check #(.COUNT(3), .A_WIDTH(9), .B_WIDTH(7), .OUT_WIDTH(20)) u_odd (.errors(errors[3]));

  initial begin
    #30000;
    if (errors[0] + errors[1] + errors[2] + errors[3] == 0) begin
      $display("PASS product_sum_tb");
    end else begin
      $fatal(1, "FAIL product_sum_tb: %0d %0d %0d %0d errors", errors[0], errors[1], errors[2], errors[3]);
    end
    $finish;
  end

endmodule
