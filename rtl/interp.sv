module interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic [1:0]   period_code,
  input  logic [4:0]   offset,
  output logic         busy,
  output logic [5:0]   fetch_next,
  output logic [5:0]   pilots,
  output logic [4:0]   read_index,
  input  logic         read_ready,
  input  logic [127:0] read_data,
  output logic         hest_write,
  output logic [7:0]   hest_addr,
  output logic [47:0]  hest0_data,
  output logic [47:0]  hest1_data,
  output logic         est_written
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_LOAD_LOW = 3'd1;
  localparam logic [2:0] STATE_LOAD_HIGH = 3'd2;
  localparam logic [2:0] STATE_SCALE = 3'd3;
  localparam logic [2:0] STATE_RUN = 3'd4;

  logic [2:0]  state;
  logic [2:0]  scale_step;
  logic [7:0]  bin;
  logic [4:0]  segment;
  logic [8:0]  segment_end;
  logic [8:0]  period;
  logic [2:0]  log_period;
  logic [4:0]  offset_held;
  logic        segment_switch;
  logic        last_bin;
  logic        read_request;
  logic        advance;
  logic [95:0] lane_estimate;

  assign last_bin = bin == 8'd255;
  assign segment_switch = (state == STATE_RUN) && (9'(bin) + 9'd1 == segment_end) && (6'(segment) + 6'd2 < pilots);

  // a read waits while a pilot estimate holds the state port
  assign read_request = (state == STATE_LOAD_LOW) || (state == STATE_LOAD_HIGH) || segment_switch;
  assign advance = !read_request || read_ready;

  always_comb begin
    case (state)
      STATE_LOAD_LOW: read_index = 5'd0;
      STATE_LOAD_HIGH: read_index = 5'd1;
      default: read_index = segment + 5'd2;
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      fetch_next <= 6'd0;
    end else if (abort) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_LOAD_LOW;
            fetch_next <= 6'd0;
          end
        end
        STATE_LOAD_LOW: begin
          if (advance) begin
            state <= STATE_LOAD_HIGH;
            fetch_next <= 6'd1;
          end
        end
        STATE_LOAD_HIGH: begin
          if (advance) begin
            state <= STATE_SCALE;
            fetch_next <= 6'd2;
          end
        end
        STATE_SCALE: begin
          if (scale_step == 3'd0) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (segment_switch && advance) begin
            fetch_next <= 6'(segment) + 6'd3;
          end
          if (last_bin && advance) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

  // band geometry of the closed symbol
  always_ff @(posedge clk) begin
    if (start && (state == STATE_IDLE)) begin
      offset_held <= offset;
      case (period_code)
        2'd0: begin
          period <= 9'd8;
          log_period <= 3'd3;
          pilots <= 6'd32;
        end
        2'd1: begin
          period <= 9'd16;
          log_period <= 3'd4;
          pilots <= 6'd16;
        end
        default: begin
          period <= 9'd32;
          log_period <= 3'd5;
          pilots <= 6'd8;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_LOAD_HIGH: begin
        if (advance) begin
          scale_step <= 3'd4;
          bin <= 8'd0;
          segment <= 5'd0;
          segment_end <= 9'(offset_held) + period;
        end
      end
      STATE_SCALE: begin
        scale_step <= scale_step - 3'd1;
      end
      STATE_RUN: begin
        if (advance) begin
          bin <= bin + 8'd1;
        end
        if (segment_switch && advance) begin
          segment <= segment + 5'd1;
          segment_end <= segment_end + period;
        end
      end
      default: begin
      end
    endcase
  end

  // one lane per value, the slope times t is accumulated
  for (genvar value = 0; value < 8; value++) begin : g_lane
    logic signed [15:0] fetched;
    logic signed [15:0] base;
    logic signed [15:0] next;
    logic signed [16:0] slope;
    logic signed [23:0] product;
    logic signed [23:0] scaled;
    logic signed [23:0] interpolated;
    logic signed [19:0] reduced;
    logic signed [11:0] estimate;

    logic signed [15:0] slope_base;
    logic               step_negate;
    logic signed [23:0] step_base;
    logic signed [23:0] step_addend;
    logic signed [23:0] step_sum;

    assign fetched = read_data[16 * value +: 16];
    assign slope_base = (state == STATE_LOAD_HIGH) ? base : next;

    // scale steps and bin steps share one adder
    assign step_negate = (state == STATE_SCALE) && offset_held[scale_step];
    assign step_base = (state == STATE_SCALE) ? (product <<< 1) : product;
    assign step_addend = ((state == STATE_SCALE) && !offset_held[scale_step]) ? 24'sd0 : 24'(slope);
    assign step_sum = step_base + (step_negate ? ~step_addend : step_addend) + 24'(step_negate);

    always_ff @(posedge clk) begin
      case (state)
        STATE_LOAD_LOW: begin
          if (advance) begin
            base <= fetched;
          end
        end
        STATE_LOAD_HIGH: begin
          if (advance) begin
            next <= fetched;
            slope <= 17'(fetched) - 17'(slope_base);
            product <= 24'sd0;
          end
        end
        STATE_SCALE: begin
          product <= step_sum;
        end
        STATE_RUN: begin
          if (segment_switch) begin
            if (advance) begin
              base <= next;
              next <= fetched;
              slope <= 17'(fetched) - 17'(slope_base);
              product <= 24'sd0;
            end
          end else begin
            product <= step_sum;
          end
        end
        default: begin
        end
      endcase
    end

    assign scaled = product >>> log_period;
    assign interpolated = 24'(base) + scaled;
    assign reduced = 20'(interpolated >>> 4);
    assign estimate = (reduced > 20'sd2047) ? 12'sd2047 : (reduced < -20'sd2048) ? -12'sd2048 : 12'(reduced);

    assign lane_estimate[12 * value +: 12] = estimate;
  end

  always_ff @(posedge clk) begin
    hest0_data <= lane_estimate[47:0];
    hest1_data <= lane_estimate[95:48];
  end

  // estimate writes, one bin a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hest_write <= 1'b0;
      est_written <= 1'b0;
    end else begin
      hest_write <= (state == STATE_RUN) && advance;
      est_written <= hest_write && (hest_addr == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    hest_addr <= bin;
  end

endmodule
