module pilot_est (
  input  logic         clk,
  input  logic         rst_n,

  // bins as dealt by the splitter
  input  logic         bin_valid,
  input  logic         bin_sos,
  input  logic [9:0]   bin_index,
  input  logic [63:0]  bin_data,

  // active pilot pattern, sampled with bin_sos
  input  logic [1:0]   cfg_pilot_period,
  input  logic [4:0]   cfg_pilot_offset,

  // prediction of the starting symbol, sampled with bin_sos
  input  logic [15:0]  theta_cos,
  input  logic [15:0]  theta_sin,

  // estimates, one valid and close bit per partition
  output logic [3:0]   pe_valid,
  output logic [3:0]   pe_close,
  output logic [4:0]   pe_index,
  output logic [127:0] pe_data
);

  // pairs whose known sign is -1, from the 7-bit sequence restarted in every band
  function automatic logic [31:0] negative_pairs();
    logic [6:0] state;
    logic       bit_out;
    logic [31:0] negative;
    state = 7'h7F;
    negative = 32'd0;
    for (int j = 0; j < 32; j++) begin
      bit_out = state[6] ^ state[5];
      state = {state[5:0], bit_out};
      negative[j] = bit_out;
    end
    return negative;
  endfunction

  localparam logic [31:0] NEGATIVE = negative_pairs();

  function automatic logic [15:0] half_sat(input logic signed [17:0] value);
    logic signed [16:0] halved;
    halved = 17'(value >>> 1);
    if (halved > 17'sd32767) begin
      return 16'h7FFF;
    end
    if (halved < -17'sd32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  typedef struct packed {
    logic         pair;
    logic [63:0]  sample_a;
    logic [63:0]  sample_b;
    logic         negate;
    logic [4:0]   index;
    logic [1:0]   partition;
    logic [15:0]  cos;
    logic [15:0]  sin;
    logic [3:0]   close;
  } entry_t;

  logic        in_valid;
  logic        in_sos;
  logic [9:0]  in_index;
  logic [63:0] in_data;
  logic [1:0]  period;
  logic [4:0]  offset;
  logic [15:0] symbol_cos;
  logic [15:0] symbol_sin;

  logic [7:0]  local_bin;
  logic [1:0]  partition;
  logic [4:0]  position;
  logic [4:0]  pair_index;
  logic        is_a;
  logic        is_b;
  logic        held_a;
  logic [63:0] a_data;
  logic [3:0]  open;
  logic [3:0]  close_now;

  entry_t      queue [2];
  logic [1:0]  count;
  logic [1:0]  step;
  logic        retire;
  logic        push;
  logic        merge;
  entry_t      incoming;

  logic        issue_valid;
  logic        issue_last;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic [17:0] issue_re;
  logic [17:0] issue_im;

  logic        element_valid;
  logic        element_last;
  logic        element_pair;
  logic [1:0]  element_slot;
  logic [4:0]  element_index;
  logic [1:0]  element_partition;
  logic [3:0]  element_close;
  logic [17:0] element_re;
  logic [17:0] element_im;
  logic [15:0] estimate_re;
  logic [15:0] estimate_im;
  logic [15:0] element_cos;
  logic [15:0] element_sin;

  logic        operand_valid;
  logic        operand_last;
  logic        operand_pair;
  logic [1:0]  operand_slot;
  logic [4:0]  operand_index;
  logic [1:0]  operand_partition;
  logic [3:0]  operand_close;
  logic signed [16:0] operand_sum;
  logic signed [16:0] operand_difference;
  logic signed [16:0] operand_negative_sum;
  logic signed [15:0] operand_cos;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;

  logic        product_valid;
  logic        product_last;
  logic        product_pair;
  logic [1:0]  product_slot;
  logic [4:0]  product_index;
  logic [1:0]  product_partition;
  logic [3:0]  product_close;
  logic signed [25:0] product_cos_low;
  logic signed [24:0] product_cos_high;
  logic signed [25:0] product_re_low;
  logic signed [24:0] product_re_high;
  logic signed [25:0] product_im_low;
  logic signed [24:0] product_im_high;

  logic signed [33:0] common;
  logic signed [33:0] derotated_re;
  logic signed [33:0] derotated_im;
  logic [15:0] result_re;
  logic [15:0] result_im;
  logic [3:0]  close_delay;

  // input register, pattern and prediction follow bin 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sos <= 1'b0;
    end else begin
      in_valid <= bin_valid;
      in_sos <= bin_valid && bin_sos;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      in_index <= bin_index;
      in_data <= bin_data;
    end
    if (bin_valid && bin_sos) begin
      period <= cfg_pilot_period;
      offset <= cfg_pilot_offset;
      symbol_cos <= theta_cos;
      symbol_sin <= theta_sin;
    end
  end

  // pilot pair positions in the band
  assign local_bin = in_index[7:0];
  assign partition = in_index[9:8];

  always_comb begin
    case (period)
      2'd0: begin
        position = {2'd0, local_bin[2:0]};
        pair_index = local_bin[7:3];
      end
      2'd1: begin
        position = {1'd0, local_bin[3:0]};
        pair_index = {1'd0, local_bin[7:4]};
      end
      default: begin
        position = local_bin[4:0];
        pair_index = {2'd0, local_bin[7:5]};
      end
    endcase
  end

  assign is_a = in_valid && position == offset;
  assign is_b = in_valid && held_a && position == offset + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_a <= 1'b0;
    end else if (in_valid) begin
      held_a <= is_a;
    end
  end

  always_ff @(posedge clk) begin
    if (is_a) begin
      a_data <= in_data;
    end
  end

  // bands close after their last bin, or all open ones at the next symbol start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 4'd0;
    end else if (in_valid && in_sos) begin
      open <= 4'hF;
    end else if (in_valid && local_bin == 8'hFF) begin
      open[partition] <= 1'b0;
    end
  end

  always_comb begin
    close_now = 4'd0;
    if (in_valid && in_sos) begin
      close_now = open;
    end else if (in_valid && local_bin == 8'hFF) begin
      close_now[partition] = 1'b1;
    end
  end

  // two-entry queue, a close without a pair joins the last entry still waiting
  assign incoming = '{
    pair:      is_b,
    sample_a:  a_data,
    sample_b:  in_data,
    negate:    NEGATIVE[pair_index],
    index:     pair_index,
    partition: partition,
    cos:       symbol_cos,
    sin:       symbol_sin,
    close:     close_now
  };

  assign retire = count != 2'd0 && (!queue[0].pair || step == 2'd3);
  assign merge = !is_b && close_now != 4'd0 && count != 2'd0 && !(retire && count == 2'd1);
  assign push = (is_b || close_now != 4'd0) && !merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      step <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(retire);
      if (retire) begin
        step <= 2'd0;
      end else if (count != 2'd0) begin
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      if (count == 2'd0 || (count == 2'd1 && retire)) begin
        queue[0] <= incoming;
      end else begin
        queue[1] <= incoming;
      end
    end
    if (merge) begin
      if (count == 2'd2 && !retire) begin
        queue[1].close <= queue[1].close | close_now;
      end else if (count == 2'd2) begin
        queue[0].close <= queue[1].close | close_now;
      end else begin
        queue[0].close <= queue[0].close | close_now;
      end
    end
  end

  // one element per cycle in the order E00 E10 E01 E11
  assign issue_valid = count != 2'd0;
  assign issue_last = !queue[0].pair || step == 2'd3;
  assign issue_a = queue[0].sample_a[32 * step[0] +: 32];
  assign issue_b = queue[0].sample_b[32 * step[0] +: 32];

  // p * (a + b) and p * (a - b) as one addition of inverted operands
  always_comb begin
    logic invert_a;
    logic invert_b;
    logic [1:0] carry;
    invert_a = queue[0].negate;
    invert_b = queue[0].negate ^ step[1];
    carry = 2'(invert_a) + 2'(invert_b);
    issue_re = 18'(signed'(issue_a[15:0] ^ {16{invert_a}})) + 18'(signed'(issue_b[15:0] ^ {16{invert_b}})) + 18'(carry);
    issue_im = 18'(signed'(issue_a[31:16] ^ {16{invert_a}})) + 18'(signed'(issue_b[31:16] ^ {16{invert_b}})) + 18'(carry);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      element_last <= issue_last;
      element_pair <= queue[0].pair;
      element_slot <= step;
      element_index <= queue[0].index;
      element_partition <= queue[0].partition;
      element_close <= issue_last ? queue[0].close : 4'd0;
      element_re <= issue_re;
      element_im <= issue_im;
      element_cos <= queue[0].cos;
      element_sin <= queue[0].sin;
    end
  end

  // derotation operands
  assign estimate_re = half_sat(element_re);
  assign estimate_im = half_sat(element_im);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= element_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      operand_last <= element_last;
      operand_pair <= element_pair;
      operand_slot <= element_slot;
      operand_index <= element_index;
      operand_partition <= element_partition;
      operand_close <= element_close;
      operand_sum <= 17'(signed'(estimate_re)) + 17'(signed'(estimate_im));
      operand_difference <= 17'(signed'(element_cos)) - 17'(signed'(element_sin));
      operand_negative_sum <= -(17'(signed'(element_cos)) + 17'(signed'(element_sin)));
      operand_cos <= element_cos;
      operand_re <= estimate_re;
      operand_im <= estimate_im;
    end
  end

  // three products split at bit 8 of the 16-bit factor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_last <= operand_last;
      product_pair <= operand_pair;
      product_slot <= operand_slot;
      product_index <= operand_index;
      product_partition <= operand_partition;
      product_close <= operand_close;
      product_cos_low <= operand_sum * $signed({1'b0, operand_cos[7:0]});
      product_cos_high <= operand_sum * $signed(operand_cos[15:8]);
      product_re_low <= operand_negative_sum * $signed({1'b0, operand_re[7:0]});
      product_re_high <= operand_negative_sum * $signed(operand_re[15:8]);
      product_im_low <= operand_difference * $signed({1'b0, operand_im[7:0]});
      product_im_high <= operand_difference * $signed(operand_im[15:8]);
    end
  end

  // re*cos + im*sin and im*cos - re*sin from cos*(re + im), re*(-sin - cos), im*(cos - sin)
  assign common = (34'(product_cos_high) <<< 8) + 34'(product_cos_low);
  assign derotated_re = common - (34'(product_im_high) <<< 8) - 34'(product_im_low);
  assign derotated_im = common + (34'(product_re_high) <<< 8) + 34'(product_re_low);

  always_comb begin
    logic signed [19:0] scaled_re;
    logic signed [19:0] scaled_im;
    scaled_re = 20'(derotated_re >>> 14);
    scaled_im = 20'(derotated_im >>> 14);
    result_re = scaled_re > 20'sd32767 ? 16'h7FFF : scaled_re < -20'sd32768 ? 16'h8000 : scaled_re[15:0];
    result_im = scaled_im > 20'sd32767 ? 16'h7FFF : scaled_im < -20'sd32768 ? 16'h8000 : scaled_im[15:0];
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_pair) begin
      pe_data[32 * product_slot +: 32] <= {result_im, result_re};
    end
    if (product_valid && product_last) begin
      pe_index <= product_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_valid <= 4'd0;
      close_delay <= 4'd0;
      pe_close <= 4'd0;
    end else begin
      pe_valid <= 4'd0;
      if (product_valid && product_last && product_pair) begin
        pe_valid[product_partition] <= 1'b1;
      end
      close_delay <= product_valid && product_last ? product_close : 4'd0;
      pe_close <= close_delay;
    end
  end

endmodule
