module phase_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // residuals, partition k on res_data[64k+63:64k]
  input  logic [3:0]   res_valid,
  input  logic [255:0] res_data,

  // loop gains of the active set, sampled with symbol_start
  input  logic [2:0]   cfg_kp_shift,
  input  logic [3:0]   cfg_ki_shift,

  // predictions for the estimator
  input  logic         theta_take,
  input  logic         symbol_start,
  output logic         theta_ready,
  output logic [15:0]  theta_cos,
  output logic [15:0]  theta_sin,

  // correction to every partition
  output logic         cpe_valid,
  output logic         cpe_half,
  output logic [15:0]  cpe_cos,
  output logic [15:0]  cpe_sin,

  // PHASE register {f[23:8], c[23:8]}
  output logic [31:0]  status_phase
);

  // cos and sin of phase 0, the predictions of symbols 0 and 1
  localparam logic [15:0] COS_ZERO = 16'd16383;
  localparam logic [15:0] SIN_ZERO = 16'd4;

  logic        gclk;
  logic        clock_enable;

  logic [3:0]  held;
  logic [3:0]  held_parity;
  logic [3:0]  arrival_parity;
  logic [31:0] held_re [4];
  logic [31:0] held_im [4];

  logic        sum_parity;
  logic [3:0]  sum_mask;
  logic [33:0] sum_re;
  logic [33:0] sum_im;
  logic [3:0]  take;
  logic [3:0]  held_next;
  logic [3:0]  held_parity_next;
  logic        sum_parity_next;
  logic [3:0]  sum_mask_next;
  logic [3:0]  mask_next;
  logic [33:0] add_re;
  logic [33:0] add_im;
  logic        complete;

  logic        total_valid;
  logic [33:0] operand_re [4];
  logic [33:0] operand_im [4];

  logic [33:0] sign_change;
  logic [5:0]  top_change;
  logic [4:0]  scale;
  logic        norm_valid;
  logic [33:0] norm_re;
  logic [33:0] norm_im;
  logic [4:0]  norm_scale;
  logic [15:0] scaled_re;
  logic [15:0] scaled_im;

  logic        vector_start;
  logic        vector_done;
  logic [15:0] vector_x;
  logic [15:0] vector_y;
  logic [15:0] vector_angle;
  logic        residual_zero;

  logic        busy;
  logic        update_parity;
  logic [2:0]  kp_shift [2];
  logic [3:0]  ki_shift [2];
  logic [2:0]  kp_active;
  logic [3:0]  ki_active;
  logic        start_parity;

  logic [23:0] psi;
  logic [23:0] frequency;
  logic [23:0] prediction;
  logic [23:0] offset;
  logic [23:0] theta_now;
  logic [23:0] theta_next;
  logic [23:0] theta_sum;
  logic [15:0] theta_ahead;
  logic [23:0] deviation;
  logic [23:0] psi_new;
  logic [23:0] frequency_new;
  logic        updated;

  logic        rotate_start;
  logic        rotate_done;
  logic [15:0] rotate_angle;
  logic [15:0] rotate_cos;
  logic [15:0] rotate_sin;
  logic        rotate_ahead;

  logic [1:0]  theta_count;
  logic        theta_write;
  logic        theta_read;
  logic        theta_write_pointer;
  logic        theta_read_pointer;
  logic [15:0] theta_cos_entry [2];
  logic [15:0] theta_sin_entry [2];

  // loop clock runs only around residuals, updates and symbol starts
  assign clock_enable = !rst_n
                      || res_valid != 4'd0
                      || take != 4'd0
                      || sum_mask == 4'hF
                      || busy
                      || symbol_start
                      || theta_take;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // residual capture
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held <= 4'd0;
      held_parity <= 4'd0;
      arrival_parity <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        held[k] <= held_next[k];
        held_parity[k] <= held_parity_next[k];
        if (res_valid[k]) begin
          arrival_parity[k] <= !arrival_parity[k];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (res_valid[k]) begin
        held_re[k] <= res_data[64 * k +: 32];
        held_im[k] <= res_data[64 * k + 32 +: 32];
      end
    end
  end

  // sum per symbol, later symbols wait in their capture register
  // the selection is registered to keep it off the adder path
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      held_next[k] = res_valid[k] || (held[k] && !take[k]);
      held_parity_next[k] = res_valid[k] ? arrival_parity[k] : held_parity[k];
    end
    sum_parity_next = total_valid ? !sum_parity : sum_parity;
    sum_mask_next = total_valid ? 4'd0 : mask_next;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      take <= 4'd0;
    end else begin
      take <= held_next & ~(held_parity_next ^ {4{sum_parity_next}}) & ~sum_mask_next;
    end
  end
  assign mask_next = sum_mask | take;
  assign complete = mask_next == 4'hF && !busy;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      operand_re[k] = take[k] ? 34'(signed'(held_re[k])) : 34'd0;
      operand_im[k] = take[k] ? 34'(signed'(held_im[k])) : 34'd0;
    end
  end

  // five operands reduced by carry-save stages ahead of one carry-propagate adder
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] partial;
    logic [32:0] carry;
    partial = a ^ b ^ c;
    carry = 33'((a & b) | (a & c) | (b & c));
    return {partial, carry, 1'b0};
  endfunction

  function automatic logic [33:0] add_five(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c,
                                           input logic [33:0] d, input logic [33:0] e);
    logic [67:0] first;
    logic [67:0] second;
    logic [67:0] third;
    first = compress(a, b, c);
    second = compress(first[67:34], first[33:0], d);
    third = compress(second[67:34], second[33:0], e);
    return third[67:34] + third[33:0];
  endfunction

  assign add_re = add_five(sum_re, operand_re[0], operand_re[1], operand_re[2], operand_re[3]);
  assign add_im = add_five(sum_im, operand_im[0], operand_im[1], operand_im[2], operand_im[3]);

  // the complete sum stays one cycle for the normaliser
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_parity <= 1'b0;
      sum_mask <= 4'd0;
      sum_re <= 34'd0;
      sum_im <= 34'd0;
      total_valid <= 1'b0;
    end else begin
      total_valid <= complete;
      sum_parity <= sum_parity_next;
      sum_mask <= sum_mask_next;
      if (total_valid) begin
        sum_re <= 34'd0;
        sum_im <= 34'd0;
      end else begin
        sum_re <= add_re;
        sum_im <= add_im;
      end
    end
  end

  // normalise to 15 bits, shifting by the highest bit that differs from the
  // one above, the shift is found in one cycle and applied in the next
  assign sign_change = (sum_re ^ {sum_re[33], sum_re[33:1]}) | (sum_im ^ {sum_im[33], sum_im[33:1]});

  always_comb begin
    top_change = 6'd0;
    for (int b = 0; b < 33; b++) begin
      if (sign_change[b]) begin
        top_change = 6'(b);
      end
    end
  end

  assign scale = top_change > 6'd13 ? 5'(top_change - 6'd13) : 5'd0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= total_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (total_valid) begin
      norm_re <= sum_re;
      norm_im <= sum_im;
      norm_scale <= scale;
      residual_zero <= sum_re == 34'd0 && sum_im == 34'd0;
      update_parity <= sum_parity;
      kp_active <= kp_shift[sum_parity];
      ki_active <= ki_shift[sum_parity];
    end
  end

  assign scaled_re = 16'($signed(norm_re) >>> norm_scale);
  assign scaled_im = 16'($signed(norm_im) >>> norm_scale);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vector_start <= 1'b0;
    end else begin
      vector_start <= norm_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (norm_valid) begin
      vector_x <= scaled_re;
      vector_y <= scaled_im;
    end
  end

  cordic_vector u_vector (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (vector_start),
    .x_in     (vector_x),
    .y_in     (vector_y),
    .angle_in (offset[23:8]),
    .done     (vector_done),
    .angle    (vector_angle)
  );

  // gains of each symbol
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      start_parity <= 1'b0;
    end else if (symbol_start) begin
      start_parity <= !start_parity;
    end
  end

  always_ff @(posedge gclk) begin
    if (symbol_start) begin
      kp_shift[start_parity] <= cfg_kp_shift;
      ki_shift[start_parity] <= cfg_ki_shift;
    end
  end

  // loop filter, integrator and phase accumulator close in one cycle
  assign deviation = {residual_zero ? offset[23:8] : vector_angle, offset[7:0]};
  assign frequency_new = frequency + 24'($signed(deviation) >>> ki_active);
  assign psi_new = prediction + 24'($signed(deviation) >>> kp_active);
  assign theta_sum = psi + {frequency[22:0], 1'b0};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      psi <= 24'd0;
      frequency <= 24'd0;
      theta_now <= 24'd0;
      theta_next <= 24'd0;
      theta_ahead <= 16'd0;
      prediction <= 24'd0;
      offset <= 24'd0;
      updated <= 1'b0;
    end else begin
      updated <= vector_done;
      if (vector_done) begin
        psi <= psi_new;
        frequency <= frequency_new;
      end
      if (updated) begin
        theta_ahead <= theta_sum[23:8];
        theta_now <= theta_next;
        theta_next <= theta_sum;
      end
      prediction <= psi + frequency;
      offset <= theta_now - psi - frequency;
    end
  end

  // rotations, first the correction then the prediction two symbols ahead
  assign rotate_start = updated || (rotate_done && !rotate_ahead);
  assign rotate_angle = updated ? psi[23:8] : theta_ahead;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rotate_ahead <= 1'b0;
    end else if (rotate_start) begin
      rotate_ahead <= !updated;
    end
  end

  cordic_rotate u_rotate (
    .clk     (gclk),
    .rst_n   (rst_n),
    .start   (rotate_start),
    .angle   (rotate_angle),
    .done    (rotate_done),
    .cos_out (rotate_cos),
    .sin_out (rotate_sin)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cpe_valid <= 1'b0;
    end else begin
      if (complete) begin
        busy <= 1'b1;
      end else if (theta_write) begin
        busy <= 1'b0;
      end
      cpe_valid <= rotate_done && !rotate_ahead;
    end
  end

  always_ff @(posedge gclk) begin
    if (rotate_done && !rotate_ahead) begin
      cpe_half <= update_parity;
      cpe_cos <= rotate_cos;
      cpe_sin <= rotate_sin;
    end
  end

  assign status_phase = {frequency[23:8], psi[23:8]};

  // predictions not yet taken by the input, read in symbol order by the estimator
  assign theta_write = rotate_done && rotate_ahead;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      theta_count <= 2'd2;
    end else if (theta_write && !theta_take) begin
      theta_count <= theta_count + 2'd1;
    end else if (theta_take && !theta_write) begin
      theta_count <= theta_count - 2'd1;
    end
  end

  assign theta_ready = theta_count != 2'd0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      theta_write_pointer <= 1'b0;
      theta_read_pointer <= 1'b0;
      theta_cos_entry[0] <= COS_ZERO;
      theta_sin_entry[0] <= SIN_ZERO;
      theta_cos_entry[1] <= COS_ZERO;
      theta_sin_entry[1] <= SIN_ZERO;
    end else begin
      if (theta_write) begin
        theta_cos_entry[theta_write_pointer] <= rotate_cos;
        theta_sin_entry[theta_write_pointer] <= rotate_sin;
        theta_write_pointer <= !theta_write_pointer;
      end
      if (theta_read) begin
        theta_read_pointer <= !theta_read_pointer;
      end
    end
  end

  assign theta_read = symbol_start;
  assign theta_cos = theta_cos_entry[theta_read_pointer];
  assign theta_sin = theta_sin_entry[theta_read_pointer];

endmodule
