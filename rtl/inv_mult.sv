module inv_mult #(
  parameter int MULTIPLIER_WIDTH = 18,
  parameter int WIDTH = 37
) (
  input  logic signed [17:0]                 multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0] multiplier,
  input  logic                               negate,
  input  logic        [WIDTH-1:0]            acc_sum,
  input  logic        [WIDTH-1:0]            acc_carry,
  output logic        [WIDTH-1:0]            sum,
  output logic        [WIDTH-1:0]            carry
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = DIGITS + 3;
  localparam int SLOTS = ROWS + 2 * (ROWS - 2);

  // sign-extension constant of the booth rows
  function automatic logic [WIDTH-1:0] row_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (WIDTH'(1) << (18 + 2 * i));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] ROW_CONSTANT = row_constant();

  logic [WIDTH-1:0] rows [SLOTS];
  logic [MULTIPLIER_WIDTH:0] signed_multiplier;

  assign signed_multiplier = {multiplier, 1'b0};

  // radix-4 booth rows, negation folded into the digit sign
  always_comb begin
    logic [WIDTH-1:0] correction;
    correction = ROW_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] bits;
      logic one;
      logic two;
      logic negative;
      logic [18:0] magnitude;
      logic [18:0] row;
      bits = signed_multiplier[2*i +: 3];
      one = bits[1] ^ bits[0];
      two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      negative = bits[2] ^ negate;
      magnitude = '0;
      if (one) begin
        magnitude = 19'(multiplicand);
      end
      if (two) begin
        magnitude = {multiplicand, 1'b0};
      end
      row = negative ? ~magnitude : magnitude;
      rows[i] = WIDTH'({~row[18], row[17:0]}) << (2 * i);
      correction[2*i] = negative;
    end
    rows[DIGITS] = correction;
    rows[DIGITS+1] = acc_sum;
    rows[DIGITS+2] = acc_carry;

    // carry-save tree, rows taken in arrival order
    for (int step = 0; step < ROWS - 2; step++) begin
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      x = rows[3 * step];
      y = rows[3 * step + 1];
      z = rows[3 * step + 2];
      rows[ROWS + 2 * step] = x ^ y ^ z;
      rows[ROWS + 2 * step + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
  end

  assign sum = rows[SLOTS-2];
  assign carry = rows[SLOTS-1];

endmodule
