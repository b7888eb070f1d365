module product_sum #(
  parameter int COUNT = 2,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int OUT_WIDTH = 32
) (
  input  logic [COUNT-1:0][A_WIDTH-1:0] multiplicand,
  input  logic [COUNT-1:0][B_WIDTH-1:0] multiplier,
  input  logic [COUNT-1:0]              negate,
  output logic [OUT_WIDTH-1:0]          sum,
  output logic [OUT_WIDTH-1:0]          carry
);

  // sum of signed products in carry-save form, modulo 2^OUT_WIDTH
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = COUNT * (DIGITS + 1) + 1;
  localparam int SLOTS = ROWS + 2 * (ROWS - 2);

  // each booth row is added with its sign bit inverted, so one constant
  // row takes the place of every sign extension
  function automatic logic [OUT_WIDTH-1:0] row_constant();
    logic [OUT_WIDTH-1:0] value;
    value = '0;
    for (int product = 0; product < COUNT; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (OUT_WIDTH'(1) << (A_WIDTH + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam logic [OUT_WIDTH-1:0] ROW_CONSTANT = row_constant();

  logic [OUT_WIDTH-1:0] rows [SLOTS];

  always_comb begin
    for (int product = 0; product < COUNT; product++) begin
      logic [2*DIGITS:0] window;
      logic              negative_last;
      window = {(2 * DIGITS)'(signed'(multiplier[product])), 1'b0};
      negative_last = 1'b0;

      // radix-4 booth rows, the +1 of a negative row rides in the next row
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [2:0]       bits;
        logic             one;
        logic             two;
        logic             negative;
        logic [A_WIDTH:0] magnitude;
        logic [A_WIDTH:0] row;
        bits = window[2 * digit +: 3];
        one = bits[1] ^ bits[0];
        two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
        negative = bits[2] ^ negate[product];
        magnitude = '0;
        if (one) begin
          magnitude = (A_WIDTH + 1)'(signed'(multiplicand[product]));
        end
        if (two) begin
          magnitude = {multiplicand[product], 1'b0};
        end
        row = negative ? ~magnitude : magnitude;
        rows[product * (DIGITS + 1) + digit] = OUT_WIDTH'({!row[A_WIDTH], row[A_WIDTH-1:0]}) << (2 * digit);
        if (digit > 0) begin
          rows[product * (DIGITS + 1) + digit][2 * digit - 2] = negative_last;
        end
        negative_last = negative;
      end
      rows[product * (DIGITS + 1) + DIGITS] = OUT_WIDTH'(negative_last) << (2 * DIGITS - 2);
    end
    rows[ROWS - 1] = ROW_CONSTANT;

    // carry-save reduction, rows taken in arrival order
    for (int step = 0; step < ROWS - 2; step++) begin
      logic [OUT_WIDTH-1:0] x;
      logic [OUT_WIDTH-1:0] y;
      logic [OUT_WIDTH-1:0] z;
      x = rows[3 * step];
      y = rows[3 * step + 1];
      z = rows[3 * step + 2];
      rows[ROWS + 2 * step] = x ^ y ^ z;
      rows[ROWS + 2 * step + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
  end

  assign sum = rows[SLOTS - 2];
  assign carry = rows[SLOTS - 1];

endmodule
