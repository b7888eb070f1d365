module equalizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             out_req,
  input  logic             out_done,
  input  logic             write_busy,
  output logic             read_enable,
  output logic [8:0]       read_addr,
  output logic             wt_read,
  output logic [7:0]       wt_read_addr,
  output logic             in_free,
  input  logic             wt_valid,
  input  logic             cpe_valid,
  input  logic             cpe_half,
  input  logic [15:0]      cpe_cos,
  input  logic [15:0]      cpe_sin,
  input  logic [1:0][3:0]  half_out_shift,
  input  logic [63:0]      rx_word,
  input  logic [47:0]      wt0_word,
  input  logic [47:0]      wt1_word,
  output logic             out_valid,
  output logic [63:0]      out_data
);

  logic        read_half;
  logic [7:0]  read_bin;
  logic [1:0]  read_backlog;
  logic [1:0]  read_backlog_next;
  logic        read_want;
  logic        done_wait;
  logic        done_fire;

  logic [2:0]  tag_valid;
  logic [2:0]  tag_half;
  logic [2:0]  tag_weights;

  // read grants, a write in the same cycle defers the read
  assign read_want = out_req | (read_backlog != 2'd0);
  assign read_enable = read_want & !write_busy;
  assign read_backlog_next = read_backlog + 2'(out_req) - 2'(read_enable);
  assign read_addr = {read_half, read_bin};
  assign done_fire = (out_done | done_wait) & (read_backlog_next == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_bin <= 8'd0;
      read_backlog <= 2'd0;
      done_wait <= 1'b0;
      in_free <= 1'b0;
    end else begin
      read_backlog <= read_backlog_next;
      done_wait <= (out_done | done_wait) & !done_fire;
      in_free <= done_fire;
      if (done_fire) begin
        read_half <= !read_half;
        read_bin <= 8'd0;
      end else if (read_enable) begin
        read_bin <= read_bin + 8'd1;
      end
    end
  end

  // weight read beside the buffer read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_read <= 1'b0;
    end else begin
      wt_read <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    wt_read_addr <= read_bin;
  end

  // request tags up to the data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_enable};
    end
  end

  always_ff @(posedge clk) begin
    tag_half <= {tag_half[1:0], read_half};
    tag_weights <= {tag_weights[1:0], wt_valid};
  end

  // correction of each half
  logic [15:0] correction_cos [2];
  logic [15:0] correction_sin [2];
  logic [3:0]  correction_shift [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        correction_cos[half] <= 16'd16384;
        correction_sin[half] <= 16'd0;
        correction_shift[half] <= 4'd0;
      end
    end else if (cpe_valid) begin
      correction_cos[cpe_half] <= cpe_cos;
      correction_sin[cpe_half] <= cpe_sin;
      correction_shift[cpe_half] <= half_out_shift[cpe_half];
    end
  end

  // stage b: derotation products in carry-save form, one tree per part
  logic [15:0] rotation_cos;
  logic [15:0] rotation_sin;

  assign rotation_cos = correction_cos[tag_half[2]];
  assign rotation_sin = correction_sin[tag_half[2]];

  logic        b_valid;
  logic [3:0]  b_shift;
  logic [95:0] b_weights;
  logic [31:0] b_sum [4];
  logic [31:0] b_carry [4];

  for (genvar pol = 0; pol < 2; pol++) begin : g_rotate
    logic [15:0] sample_re;
    logic [15:0] sample_im;
    logic [31:0] re_sum;
    logic [31:0] re_carry;
    logic [31:0] im_sum;
    logic [31:0] im_carry;

    assign sample_re = rx_word[32 * pol +: 16];
    assign sample_im = rx_word[32 * pol + 16 +: 16];

    // re * cos + im * sin
    product_sum #(
      .COUNT(2),
      .A_WIDTH(16),
      .B_WIDTH(16),
      .OUT_WIDTH(32)
    ) u_rotate_re (
      .multiplicand({sample_im, sample_re}),
      .multiplier({rotation_sin, rotation_cos}),
      .negate(2'b00),
      .sum(re_sum),
      .carry(re_carry)
    );

    // im * cos - re * sin
    product_sum #(
      .COUNT(2),
      .A_WIDTH(16),
      .B_WIDTH(16),
      .OUT_WIDTH(32)
    ) u_rotate_im (
      .multiplicand({sample_re, sample_im}),
      .multiplier({rotation_sin, rotation_cos}),
      .negate(2'b10),
      .sum(im_sum),
      .carry(im_carry)
    );

    always_ff @(posedge clk) begin
      b_sum[2 * pol] <= re_sum;
      b_carry[2 * pol] <= re_carry;
      b_sum[2 * pol + 1] <= im_sum;
      b_carry[2 * pol + 1] <= im_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    b_shift <= correction_shift[tag_half[2]];
    b_weights <= tag_weights[2] ? {wt1_word, wt0_word} : 96'd0;
  end

  // stage c: derotated samples, the 18-bit wrap is bits 31 to 14
  logic        c_valid;
  logic [3:0]  c_shift;
  logic [95:0] c_weights;
  logic [17:0] c_sample [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_shift <= b_shift;
    c_weights <= b_weights;
    for (int part = 0; part < 4; part++) begin
      logic [31:0] rotated;
      rotated = b_sum[part] + b_carry[part];
      c_sample[part] <= rotated[31:14];
    end
  end

  // stage d: weight products, weight index is 2 * row + column
  logic        d_valid;
  logic [3:0]  d_shift;
  logic [32:0] d_sum [4];
  logic [32:0] d_carry [4];

  for (genvar row = 0; row < 2; row++) begin : g_weight
    logic [11:0] weight_re [2];
    logic [11:0] weight_im [2];
    logic [32:0] re_sum;
    logic [32:0] re_carry;
    logic [32:0] im_sum;
    logic [32:0] im_carry;

    for (genvar column = 0; column < 2; column++) begin : g_column
      assign weight_re[column] = c_weights[24 * (2 * row + column) +: 12];
      assign weight_im[column] = c_weights[24 * (2 * row + column) + 12 +: 12];
    end

    // sum over columns of w_re * x_re - w_im * x_im
    product_sum #(
      .COUNT(4),
      .A_WIDTH(18),
      .B_WIDTH(12),
      .OUT_WIDTH(33)
    ) u_output_re (
      .multiplicand({c_sample[3], c_sample[2], c_sample[1], c_sample[0]}),
      .multiplier({weight_im[1], weight_re[1], weight_im[0], weight_re[0]}),
      .negate(4'b1010),
      .sum(re_sum),
      .carry(re_carry)
    );

    // sum over columns of w_re * x_im + w_im * x_re
    product_sum #(
      .COUNT(4),
      .A_WIDTH(18),
      .B_WIDTH(12),
      .OUT_WIDTH(33)
    ) u_output_im (
      .multiplicand({c_sample[2], c_sample[3], c_sample[0], c_sample[1]}),
      .multiplier({weight_im[1], weight_re[1], weight_im[0], weight_re[0]}),
      .negate(4'b0000),
      .sum(im_sum),
      .carry(im_carry)
    );

    always_ff @(posedge clk) begin
      d_sum[2 * row] <= re_sum;
      d_carry[2 * row] <= re_carry;
      d_sum[2 * row + 1] <= im_sum;
      d_carry[2 * row + 1] <= im_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_shift <= c_shift;
  end

  // stage e: sums resolved
  logic        e_valid;
  logic [3:0]  e_shift;
  logic [32:0] e_total [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_shift <= d_shift;
    for (int part = 0; part < 4; part++) begin
      e_total[part] <= d_sum[part] + d_carry[part];
    end
  end

  // stage f: output scale and saturation
  for (genvar part = 0; part < 4; part++) begin : g_output
    logic signed [32:0] shifted;
    logic signed [15:0] limited;

    assign shifted = signed'(e_total[part]) >>> e_shift;
    assign limited = (shifted > 33'sd32767) ? 16'sd32767 : (shifted < -33'sd32768) ? -16'sd32768 : 16'(shifted);

    always_ff @(posedge clk) begin
      out_data[16 * part +: 16] <= limited;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= e_valid;
    end
  end

  // Before the first reset rst_n and the grants are arbitrary, so the checks wait for one. The
  // flag feeds only the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the spine never grants in a cycle that carries a bin for this partition
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(out_req && write_busy) && (read_backlog == 2'd0))
        else $error("read grant delayed by a buffer write");
      assert (!(out_req && done_wait))
        else $error("read grant before the previous part was released");
    end
  end

endmodule
