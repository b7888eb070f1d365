module mbist (
  input  logic        clk,
  input  logic        wsp_rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [2:0]  fail_mem,
  output logic [8:0]  fail_addr,
  output logic        func_hold,
  output logic [4:0]  sram_bist_en,
  output logic [4:0]  sram_bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  input  logic [47:0] dout_hest0,
  input  logic [47:0] dout_hest1,
  input  logic [47:0] dout_wt0,
  input  logic [47:0] dout_wt1,
  input  logic [63:0] dout_rxbuf
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_HOLD = 4'd1;
  localparam logic [3:0] STATE_HOLD_IDLE = 4'd2;
  localparam logic [3:0] STATE_ENABLE = 4'd3;
  localparam logic [3:0] STATE_ENABLE_IDLE = 4'd4;
  localparam logic [3:0] STATE_MARCH = 4'd5;
  localparam logic [3:0] STATE_MEN_OFF = 4'd6;
  localparam logic [3:0] STATE_ENABLE_OFF = 4'd7;
  localparam logic [3:0] STATE_RELEASE = 4'd8;

  localparam logic [2:0] MEMORY_RXBUF = 3'd4;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic [3:0] state;
  logic [3:0] state_next;
  logic       start_accept;
  logic       march_end;
  logic       mismatch;

  assign start_accept = start & (state == STATE_IDLE);

  // handover sequencer, a wsp reset walks the exit steps
  always_comb begin
    case (state)
      STATE_IDLE: state_next = start_accept ? STATE_HOLD : STATE_IDLE;
      STATE_HOLD: state_next = wsp_rst_n ? STATE_HOLD_IDLE : STATE_RELEASE;
      STATE_HOLD_IDLE: state_next = wsp_rst_n ? STATE_ENABLE : STATE_RELEASE;
      STATE_ENABLE: state_next = wsp_rst_n ? STATE_ENABLE_IDLE : STATE_MEN_OFF;
      STATE_ENABLE_IDLE: state_next = wsp_rst_n ? STATE_MARCH : STATE_MEN_OFF;
      STATE_MARCH: state_next = (!wsp_rst_n || march_end || mismatch || fail) ? STATE_MEN_OFF : STATE_MARCH;
      STATE_MEN_OFF: state_next = STATE_ENABLE_OFF;
      STATE_ENABLE_OFF: state_next = STATE_RELEASE;
      STATE_RELEASE: state_next = STATE_IDLE;
      default: state_next = STATE_MEN_OFF;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!wsp_rst_n && state == STATE_IDLE) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // march position
  logic [2:0] memory_index;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [8:0] address_top;
  logic       two_ops;
  logic       down;
  logic       down_next_element;
  logic       last_op;
  logic       last_address;
  logic       access;

  assign access = (state == STATE_MARCH) & wsp_rst_n & !mismatch & !fail;
  assign address_top = (memory_index == MEMORY_RXBUF) ? 9'd511 : 9'd255;
  assign two_ops = (element != 3'd0) & (element != ELEMENT_LAST);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign down_next_element = (element == 3'd2) | (element == 3'd3);
  assign last_op = !two_ops | second_op;
  assign last_address = down ? (address == 9'd0) : (address == address_top);
  assign march_end = access & last_op & last_address & (element == ELEMENT_LAST) & (memory_index == MEMORY_RXBUF);

  always_ff @(posedge clk) begin
    if (!wsp_rst_n || start_accept) begin
      memory_index <= 3'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
    end else if (access) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 9'd1 : address + 9'd1;
        end else if (element != ELEMENT_LAST) begin
          element <= element + 3'd1;
          address <= down_next_element ? address_top : 9'd0;
        end else if (memory_index != MEMORY_RXBUF) begin
          element <= 3'd0;
          address <= 9'd0;
          memory_index <= memory_index + 3'd1;
        end
      end
    end
  end

  // operation of this march step
  logic write_op;
  logic write_value;
  logic read_expect;
  logic [4:0] memory_select;

  assign write_op = (element == 3'd0) | second_op;
  assign write_value = second_op & ((element == 3'd1) | (element == 3'd3));
  assign read_expect = (element == 3'd2) | (element == 3'd4);

  always_comb begin
    memory_select = 5'b00000;
    memory_select[memory_index] = 1'b1;
  end

  // registered outputs
  logic read_expect_issued;

  always_ff @(posedge clk) begin
    func_hold <= (state != STATE_IDLE);
    sram_bist_en <= {5{(state == STATE_ENABLE) | (state == STATE_ENABLE_IDLE) | (state == STATE_MARCH) | (state == STATE_MEN_OFF)}};
    sram_bist_men <= access ? memory_select : 5'b00000;
    bist_wen <= access & write_op;
    bist_ren <= access & !write_op;
    bist_addr <= address;
    read_expect_issued <= read_expect;
  end

  logic write_value_issued;

  always_ff @(posedge clk) begin
    write_value_issued <= write_value;
  end

  assign bist_din = {64{write_value_issued}};
  assign busy = func_hold;

  // compare pipeline, macro data is registered first
  logic        check1_valid;
  logic [4:0]  check1_select;
  logic        check1_expect;
  logic [8:0]  check1_addr;
  logic        check2_valid;
  logic        check2_rxbuf;
  logic [2:0]  check2_mem;
  logic        check2_expect;
  logic [8:0]  check2_addr;
  logic [63:0] read_data;
  logic [63:0] expect_word;

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= bist_ren;
      check2_valid <= check1_valid;
    end
  end

  always_ff @(posedge clk) begin
    check1_select <= sram_bist_men;
    check1_expect <= read_expect_issued;
    check1_addr <= bist_addr;
    check2_rxbuf <= check1_select[4];
    check2_expect <= check1_expect;
    check2_addr <= check1_addr;
  end

  always_ff @(posedge clk) begin
    case (1'b1)
      check1_select[1]: check2_mem <= 3'd1;
      check1_select[2]: check2_mem <= 3'd2;
      check1_select[3]: check2_mem <= 3'd3;
      check1_select[4]: check2_mem <= 3'd4;
      default: check2_mem <= 3'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_data[47:0] <= ({48{check1_select[0]}} & dout_hest0)
                     | ({48{check1_select[1]}} & dout_hest1)
                     | ({48{check1_select[2]}} & dout_wt0)
                     | ({48{check1_select[3]}} & dout_wt1)
                     | ({48{check1_select[4]}} & dout_rxbuf[47:0]);
    read_data[63:48] <= {16{check1_select[4]}} & dout_rxbuf[63:48];
  end

  assign expect_word = {{16{check2_expect & check2_rxbuf}}, {48{check2_expect}}};
  assign mismatch = check2_valid & !fail & (read_data != expect_word);

  // result
  logic abort;
  logic release_step;

  always_ff @(posedge clk) begin
    release_step <= (state == STATE_RELEASE);
  end

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      abort <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_mem <= 3'd0;
      fail_addr <= 9'd0;
    end else if (start_accept) begin
      abort <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_mem <= 3'd0;
      fail_addr <= 9'd0;
    end else begin
      if (release_step && !abort) begin
        done <= 1'b1;
      end
      if (mismatch) begin
        fail <= 1'b1;
        fail_mem <= check2_mem;
        fail_addr <= check2_addr;
      end
    end
  end

  // no access next to a change of the bist enable
  logic [4:0] en_previous;
  logic [4:0] men_previous;
  logic       hold_previous;

  always_ff @(posedge clk) begin
    en_previous <= sram_bist_en;
    men_previous <= sram_bist_men;
    hold_previous <= func_hold;
  end

  // The previous-cycle copies still hold the start state one edge after a one-cycle reset, so the
  // check is armed from the edge after that, and stays armed through later resets. The flags feed
  // only the assertion.
  logic reset_seen = 1'b0;
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (wsp_rst_n && reset_seen) begin
      check_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (check_armed && sram_bist_en != en_previous) begin
      assert (sram_bist_men == 5'b00000 && men_previous == 5'b00000 && func_hold && hold_previous)
        else $error("mbist: access next to a change of A_BIST_EN");
    end
  end

endmodule
