module pilot_res (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_init,
  input  logic        beat_parity,
  input  logic        beat_close,
  input  logic        beat_close_parity,
  input  logic [79:0] beat_state,
  input  logic [63:0] beat_estimate,
  output logic        res_valid,
  output logic [63:0] res_data
);

  logic [26:0]        tree_re_sum;
  logic [26:0]        tree_re_carry;
  logic [26:0]        tree_im_sum;
  logic [26:0]        tree_im_carry;
  logic [26:0]        product_re_sum;
  logic [26:0]        product_re_carry;
  logic [26:0]        product_im_sum;
  logic [26:0]        product_im_carry;
  logic               product_valid;
  logic               product_parity;
  logic               product_close;
  logic               product_close_parity;
  logic               contribution_valid;
  logic               contribution_parity;
  logic               close;
  logic               close_parity;

  logic signed [31:0] rho_re;
  logic signed [31:0] rho_im;
  logic signed [26:0] contribution_re;
  logic signed [26:0] contribution_im;
  logic signed [31:0] addend_re;
  logic signed [31:0] addend_im;
  logic               addend_old;

  // conj(state) times estimate at 12 bits, both elements of the beat
  logic [11:0] state_re [2];
  logic [11:0] state_im [2];
  logic [11:0] estimate_re [2];
  logic [11:0] estimate_im [2];

  for (genvar element = 0; element < 2; element++) begin : g_element
    assign state_re[element] = beat_state[40 * element + 8 +: 12];
    assign state_im[element] = beat_state[40 * element + 28 +: 12];
    assign estimate_re[element] = beat_estimate[32 * element + 4 +: 12];
    assign estimate_im[element] = beat_estimate[32 * element + 20 +: 12];
  end

  product_sum #(
    .COUNT(4),
    .A_WIDTH(12),
    .B_WIDTH(12),
    .OUT_WIDTH(27)
  ) u_residual_re (
    .multiplicand({estimate_im[1], estimate_re[1], estimate_im[0], estimate_re[0]}),
    .multiplier({state_im[1], state_re[1], state_im[0], state_re[0]}),
    .negate(4'b0000),
    .sum(tree_re_sum),
    .carry(tree_re_carry)
  );

  product_sum #(
    .COUNT(4),
    .A_WIDTH(12),
    .B_WIDTH(12),
    .OUT_WIDTH(27)
  ) u_residual_im (
    .multiplicand({estimate_re[1], estimate_im[1], estimate_re[0], estimate_im[0]}),
    .multiplier({state_im[1], state_re[1], state_im[0], state_re[0]}),
    .negate(4'b1010),
    .sum(tree_im_sum),
    .carry(tree_im_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_close <= 1'b0;
    end else begin
      product_valid <= beat_valid & !beat_init;
      product_close <= beat_close;
    end
  end

  always_ff @(posedge clk) begin
    product_re_sum <= tree_re_sum;
    product_re_carry <= tree_re_carry;
    product_im_sum <= tree_im_sum;
    product_im_carry <= tree_im_carry;
    product_parity <= beat_parity;
    product_close_parity <= beat_close_parity;
  end

  // products resolved in a stage of their own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contribution_valid <= 1'b0;
      close <= 1'b0;
    end else begin
      contribution_valid <= product_valid;
      close <= product_close;
    end
  end

  always_ff @(posedge clk) begin
    contribution_re <= product_re_sum + product_re_carry;
    contribution_im <= product_im_sum + product_im_carry;
    contribution_parity <= product_parity;
    close_parity <= product_close_parity;
  end

  // a close may share its slot with a beat of either symbol
  assign addend_re = contribution_valid ? 32'(contribution_re) : 32'sd0;
  assign addend_im = contribution_valid ? 32'(contribution_im) : 32'sd0;
  assign addend_old = contribution_parity == close_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rho_re <= '0;
      rho_im <= '0;
    end else if (close) begin
      rho_re <= addend_old ? 32'sd0 : addend_re;
      rho_im <= addend_old ? 32'sd0 : addend_im;
    end else begin
      rho_re <= rho_re + addend_re;
      rho_im <= rho_im + addend_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      res_data[31:0] <= addend_old ? rho_re + addend_re : rho_re;
      res_data[63:32] <= addend_old ? rho_im + addend_im : rho_im;
    end
  end

endmodule
