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
    logic [63:0]  sample_b;
    logic         negate;
    logic [4:0]   index;
    logic [1:0]   partition;
    logic         parity;
    logic [3:0]   close;
  } entry_t;

  typedef struct packed {
    logic         pair;
    logic         last;
    logic [1:0]   phase;
    logic         frame;
    logic [4:0]   index;
    logic [1:0]   partition;
    logic         parity;
    logic [3:0]   close;
  } tag_t;

  logic [1:0]  period;
  logic [4:0]  offset;
  logic [1:0]  pattern_period;
  logic [4:0]  pattern_offset;
  logic        symbol_parity;
  logic [15:0] symbol_cos [2];
  logic [15:0] symbol_sin [2];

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
  logic [63:0] service_a;
  logic [1:0]  count;
  logic [1:0]  phase;
  logic        frame;
  logic        retire;
  logic        push;
  logic        merge;
  entry_t      incoming;

  logic        issue_valid;
  tag_t        issue_tag;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic [17:0] issue_re;
  logic [17:0] issue_im;

  logic        element_valid;
  tag_t        element_tag;
  logic signed [15:0] element_re;
  logic signed [15:0] element_im;
  logic signed [15:0] held_im;

  logic signed [15:0] cos;
  logic signed [15:0] sin;
  logic signed [16:0] element_sum;
  logic signed [16:0] sin_minus_cos;
  logic signed [16:0] negative_sum;

  logic        operand_valid;
  tag_t        operand_tag;
  logic signed [15:0] first_sample;
  logic signed [16:0] first_factor;
  logic signed [15:0] second_sample;
  logic signed [16:0] second_factor;

  logic        product_valid;
  tag_t        product_tag;
  logic signed [25:0] first_low;
  logic signed [24:0] first_high;
  logic signed [25:0] second_low;
  logic signed [24:0] second_high;
  logic signed [25:0] third_low;
  logic signed [24:0] third_high;

  logic signed [33:0] result_first;
  logic signed [33:0] result_second;

  logic        scaled_valid;
  tag_t        scaled_tag;
  logic [7:0]  slot_write;
  logic signed [19:0] scaled_first;
  logic signed [19:0] scaled_second;
  logic [15:0] saturated_first;
  logic [15:0] saturated_second;
  logic [3:0]  close_delay;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // pattern and prediction follow bin 0, the pattern already for bin 0 itself
  always_ff @(posedge clk) begin
    if (bin_valid && bin_sos) begin
      period <= cfg_pilot_period;
      offset <= cfg_pilot_offset;
    end
  end

  assign pattern_period = bin_sos ? cfg_pilot_period : period;
  assign pattern_offset = bin_sos ? cfg_pilot_offset : offset;

  // Pairs of at most two symbols wait or run at once, because a third symbol
  // start needs the loop update of the first, so two predictions are enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_parity <= 1'b0;
    end else if (bin_valid && bin_sos) begin
      symbol_parity <= !symbol_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid && bin_sos) begin
      symbol_cos[!symbol_parity] <= theta_cos;
      symbol_sin[!symbol_parity] <= theta_sin;
    end
  end

  // pilot pair positions in the band
  assign local_bin = bin_index[7:0];
  assign partition = bin_index[9:8];

  always_comb begin
    case (pattern_period)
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

  assign is_a = bin_valid && position == pattern_offset;
  assign is_b = bin_valid && held_a && position == pattern_offset + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_a <= 1'b0;
    end else if (bin_valid) begin
      held_a <= is_a;
    end
  end

  always_ff @(posedge clk) begin
    if (is_a) begin
      a_data <= bin_data;
    end
  end

  // bands close after their last bin, or all open ones at the next symbol start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 4'd0;
    end else if (bin_valid && bin_sos) begin
      open <= 4'hF;
    end else if (bin_valid && local_bin == 8'hFF) begin
      open[partition] <= 1'b0;
    end
  end

  always_comb begin
    close_now = 4'd0;
    if (bin_valid && bin_sos) begin
      close_now = open;
    end else if (bin_valid && local_bin == 8'hFF) begin
      close_now[partition] = 1'b1;
    end
  end

  // two-entry queue, a close without a pair joins the last entry still waiting
  assign incoming = '{
    pair:      is_b,
    sample_b:  bin_data,
    negate:    NEGATIVE[pair_index],
    index:     pair_index,
    partition: partition,
    parity:    symbol_parity,
    close:     close_now
  };

  assign retire = count != 2'd0 && (!queue[0].pair || (frame && phase == 2'd2));
  assign merge = !is_b && close_now != 4'd0 && count != 2'd0 && !(retire && count == 2'd1);
  assign push = (is_b || close_now != 4'd0) && !merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      phase <= 2'd0;
      frame <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(retire);
      if (retire) begin
        phase <= 2'd0;
        frame <= 1'b0;
      end else if (count != 2'd0) begin
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        frame <= frame ^ (phase == 2'd2);
      end
    end
  end

  // A waiting pair keeps its sample a in a_data, which the next pair's
  // sample a can overwrite only after the waiting pair has entered service.
  always_ff @(posedge clk) begin
    if (retire) begin
      queue[0] <= queue[1];
      service_a <= a_data;
    end
    if (push) begin
      if (count == 2'd0 || (count == 2'd1 && retire)) begin
        queue[0] <= incoming;
        service_a <= a_data;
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

  // Two multipliers derotate a pair in six cycles, two elements every three
  // cycles: E00 and E10 in the first frame, E01 and E11 in the second.
  assign issue_valid = count != 2'd0;
  assign issue_tag = '{
    pair:      queue[0].pair,
    last:      !queue[0].pair || (frame && phase == 2'd2),
    phase:     phase,
    frame:     frame,
    index:     queue[0].index,
    partition: queue[0].partition,
    parity:    queue[0].parity,
    close:     retire ? queue[0].close : 4'd0
  };
  assign issue_a = service_a[32 * phase[0] +: 32];
  assign issue_b = queue[0].sample_b[32 * phase[0] +: 32];

  // p * (a + b) and p * (a - b) as one addition of inverted operands
  always_comb begin
    logic invert_a;
    logic invert_b;
    logic [1:0] carry;
    invert_a = queue[0].negate;
    invert_b = queue[0].negate ^ frame;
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
      element_tag <= issue_tag;
    end
    if (issue_valid && phase != 2'd2) begin
      element_re <= half_sat(issue_re);
      element_im <= half_sat(issue_im);
    end
  end

  // multiplier operands, cos (re + im), re (-sin - cos) and im (sin - cos)
  assign cos = symbol_cos[element_tag.parity];
  assign sin = symbol_sin[element_tag.parity];
  assign element_sum = 17'(element_re) + 17'(element_im);
  assign sin_minus_cos = 17'(sin) - 17'(cos);
  assign negative_sum = -(17'(cos) + 17'(sin));

  always_ff @(posedge clk) begin
    if (element_valid && element_tag.phase == 2'd0) begin
      held_im <= element_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= element_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      operand_tag <= element_tag;
      if (element_tag.phase == 2'd1) begin
        first_sample <= held_im;
        first_factor <= sin_minus_cos;
        second_sample <= element_im;
        second_factor <= sin_minus_cos;
      end else begin
        first_sample <= element_re;
        first_factor <= negative_sum;
        second_sample <= cos;
        second_factor <= element_sum;
      end
    end
  end

  // products split at bit 8 of the 16-bit sample, the second product of the
  // middle cycle waits in its own register so that every result is a plain sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_tag <= operand_tag;
      first_low <= first_factor * $signed({1'b0, first_sample[7:0]});
      first_high <= first_factor * $signed(first_sample[15:8]);
    end
    if (operand_valid && operand_tag.phase != 2'd1) begin
      second_low <= second_factor * $signed({1'b0, second_sample[7:0]});
      second_high <= second_factor * $signed(second_sample[15:8]);
    end
    if (operand_valid && operand_tag.phase == 2'd1) begin
      third_low <= second_factor * $signed({1'b0, second_sample[7:0]});
      third_high <= second_factor * $signed(second_sample[15:8]);
    end
  end

  // cycle 0 im_A, cycle 1 re_A, cycle 2 im_B and re_B
  assign result_first = (34'(second_high) <<< 8) + 34'(second_low) + (34'(first_high) <<< 8) + 34'(first_low);
  assign result_second = (34'(second_high) <<< 8) + 34'(second_low) + (34'(third_high) <<< 8) + 34'(third_low);

  // sums shifted by 14, saturated in the next stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      scaled_tag <= product_tag;
      scaled_first <= result_first[33:14];
      scaled_second <= result_second[33:14];
    end
  end

  // one write enable per 16-bit field of pe_data, {im, re} of E00, E10, E01, E11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= 8'd0;
    end else begin
      slot_write <= 8'd0;
      if (product_valid && product_tag.pair) begin
        case ({product_tag.frame, product_tag.phase})
          3'b000: slot_write <= 8'b0000_0010;
          3'b001: slot_write <= 8'b0000_0001;
          3'b010, 3'b011: slot_write <= 8'b0000_1100;
          3'b100: slot_write <= 8'b0010_0000;
          3'b101: slot_write <= 8'b0001_0000;
          default: slot_write <= 8'b1100_0000;
        endcase
      end
    end
  end

  assign saturated_first = saturate(scaled_first);
  assign saturated_second = saturate(scaled_second);

  always_ff @(posedge clk) begin
    if (slot_write[0]) begin
      pe_data[15:0] <= saturated_first;
    end
    if (slot_write[1]) begin
      pe_data[31:16] <= saturated_first;
    end
    if (slot_write[2]) begin
      pe_data[47:32] <= saturated_second;
    end
    if (slot_write[3]) begin
      pe_data[63:48] <= saturated_first;
    end
    if (slot_write[4]) begin
      pe_data[79:64] <= saturated_first;
    end
    if (slot_write[5]) begin
      pe_data[95:80] <= saturated_first;
    end
    if (slot_write[6]) begin
      pe_data[111:96] <= saturated_second;
    end
    if (slot_write[7]) begin
      pe_data[127:112] <= saturated_first;
    end
    if (scaled_valid && scaled_tag.last) begin
      pe_index <= scaled_tag.index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_valid <= 4'd0;
      close_delay <= 4'd0;
      pe_close <= 4'd0;
    end else begin
      pe_valid <= 4'd0;
      if (scaled_valid && scaled_tag.last && scaled_tag.pair) begin
        pe_valid[scaled_tag.partition] <= 1'b1;
      end
      close_delay <= scaled_valid && scaled_tag.last ? scaled_tag.close : 4'd0;
      pe_close <= close_delay;
    end
  end

endmodule
