module xpic_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wsp_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_close,
  input  logic [7:0]   in_bin,
  input  logic [63:0]  in_data,
  output logic         in_free,
  input  logic         pe_valid,
  input  logic         pe_close,
  input  logic [4:0]   pe_index,
  input  logic [127:0] pe_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_pass,
  input  logic         cpe_valid,
  input  logic         cpe_half,
  input  logic [15:0]  cpe_cos,
  input  logic [15:0]  cpe_sin,
  input  logic         out_req,
  input  logic         out_done,
  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic [1:0]   cfg_pilot_period,
  input  logic [4:0]   cfg_pilot_offset,
  input  logic [2:0]   cfg_smooth_shift,
  input  logic [15:0]  cfg_noise,
  input  logic [4:0]   cfg_wt_shift,
  input  logic [3:0]   cfg_out_shift,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [2:0]   bist_fail_mem,
  output logic [8:0]   bist_fail_addr
);

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // resets
  logic rst_n_port;
  logic wsp_rst_n_port;
  logic func_hold;
  logic func_rst_n;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    wsp_rst_n_port <= wsp_rst_n;
  end

  assign func_rst_n = rst_n_port & !func_hold;

  // input port registers
  logic         in_valid_port;
  logic         in_close_port;
  logic [7:0]   in_bin_port;
  logic [63:0]  in_data_port;
  logic         pe_valid_port;
  logic         pe_close_port;
  logic [4:0]   pe_index_port;
  logic [127:0] pe_data_port;
  logic         cpe_valid_port;
  logic         cpe_half_port;
  logic [15:0]  cpe_cos_port;
  logic [15:0]  cpe_sin_port;
  logic         out_req_port;
  logic         out_done_port;
  logic [1:0]   cfg_pilot_period_port;
  logic [4:0]   cfg_pilot_offset_port;
  logic [2:0]   cfg_smooth_shift_port;
  logic [15:0]  cfg_noise_port;
  logic [4:0]   cfg_wt_shift_port;
  logic [3:0]   cfg_out_shift_port;
  logic         bist_start_port;

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      in_valid_port <= 1'b0;
      in_close_port <= 1'b0;
      pe_valid_port <= 1'b0;
      pe_close_port <= 1'b0;
      cpe_valid_port <= 1'b0;
      out_req_port <= 1'b0;
      out_done_port <= 1'b0;
    end else begin
      in_valid_port <= in_valid;
      in_close_port <= in_close;
      pe_valid_port <= pe_valid;
      pe_close_port <= pe_close;
      cpe_valid_port <= cpe_valid;
      out_req_port <= out_req;
      out_done_port <= out_done;
    end
  end

  always_ff @(posedge clk) begin
    in_bin_port <= in_bin;
    in_data_port <= in_data;
    pe_index_port <= pe_index;
    pe_data_port <= pe_data;
    cpe_half_port <= cpe_half;
    cpe_cos_port <= cpe_cos;
    cpe_sin_port <= cpe_sin;
    cfg_pilot_period_port <= cfg_pilot_period;
    cfg_pilot_offset_port <= cfg_pilot_offset;
    cfg_smooth_shift_port <= cfg_smooth_shift;
    cfg_noise_port <= cfg_noise;
    cfg_wt_shift_port <= cfg_wt_shift;
    cfg_out_shift_port <= cfg_out_shift;
  end

  always_ff @(posedge clk) begin
    if (!wsp_rst_n_port) begin
      bist_start_port <= 1'b0;
    end else begin
      bist_start_port <= bist_start;
    end
  end

  // receive buffer writes
  logic            read_enable;
  logic [8:0]      read_addr;
  logic            rxbuf_men;
  logic            rxbuf_wen;
  logic            rxbuf_ren;
  logic [8:0]      rxbuf_addr;
  logic [63:0]     rxbuf_din;
  logic [1:0][1:0] half_period;
  logic [1:0][4:0] half_offset;
  logic [1:0][2:0] half_smooth_shift;
  logic [1:0][3:0] half_out_shift;

  rx_write u_rx_write (
    .clk(clk),
    .rst_n(func_rst_n),
    .in_valid(in_valid_port),
    .in_close(in_close_port),
    .in_bin(in_bin_port),
    .in_data(in_data_port),
    .cfg_pilot_period(cfg_pilot_period_port),
    .cfg_pilot_offset(cfg_pilot_offset_port),
    .cfg_smooth_shift(cfg_smooth_shift_port),
    .cfg_out_shift(cfg_out_shift_port),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .rxbuf_men(rxbuf_men),
    .rxbuf_wen(rxbuf_wen),
    .rxbuf_ren(rxbuf_ren),
    .rxbuf_addr(rxbuf_addr),
    .rxbuf_din(rxbuf_din),
    .half_period(half_period),
    .half_offset(half_offset),
    .half_smooth_shift(half_smooth_shift),
    .half_out_shift(half_out_shift)
  );

  // pilot smoothing and residual
  logic         beat_valid;
  logic         beat_init;
  logic         beat_parity;
  logic         beat_close;
  logic         beat_close_parity;
  logic [79:0]  beat_state;
  logic [63:0]  beat_estimate;
  logic         interp_busy;
  logic [5:0]   interp_fetch_next;
  logic [5:0]   interp_pilots;
  logic [4:0]   interp_read_index;
  logic         interp_read_ready;
  logic [127:0] interp_read_data;
  logic         interp_start;
  logic         interp_abort;
  logic [1:0]   interp_period;
  logic [4:0]   interp_offset;
  logic         res_valid_unit;
  logic [63:0]  res_data_unit;

  smoother u_smoother (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .pe_valid(pe_valid_port),
    .pe_close(pe_close_port),
    .pe_index(pe_index_port),
    .pe_data(pe_data_port),
    .half_period(half_period),
    .half_offset(half_offset),
    .half_smooth_shift(half_smooth_shift),
    .beat_valid(beat_valid),
    .beat_init(beat_init),
    .beat_parity(beat_parity),
    .beat_close(beat_close),
    .beat_close_parity(beat_close_parity),
    .beat_state(beat_state),
    .beat_estimate(beat_estimate),
    .interp_busy(interp_busy),
    .interp_fetch_next(interp_fetch_next),
    .interp_pilots(interp_pilots),
    .interp_read_index(interp_read_index),
    .interp_read_ready(interp_read_ready),
    .interp_read_data(interp_read_data),
    .interp_start(interp_start),
    .interp_abort(interp_abort),
    .interp_period(interp_period),
    .interp_offset(interp_offset)
  );

  pilot_res u_pilot_res (
    .clk(clk),
    .rst_n(func_rst_n),
    .beat_valid(beat_valid),
    .beat_init(beat_init),
    .beat_parity(beat_parity),
    .beat_close(beat_close),
    .beat_close_parity(beat_close_parity),
    .beat_state(beat_state),
    .beat_estimate(beat_estimate),
    .res_valid(res_valid_unit),
    .res_data(res_data_unit)
  );

  // interpolation into the estimate memories
  logic        hest_write;
  logic [7:0]  hest_write_addr;
  logic [47:0] hest0_write_data;
  logic [47:0] hest1_write_data;
  logic        est_written;

  interp u_interp (
    .clk(clk),
    .rst_n(func_rst_n),
    .start(interp_start),
    .abort(interp_abort),
    .period_code(interp_period),
    .offset(interp_offset),
    .busy(interp_busy),
    .fetch_next(interp_fetch_next),
    .pilots(interp_pilots),
    .read_index(interp_read_index),
    .read_ready(interp_read_ready),
    .read_data(interp_read_data),
    .hest_write(hest_write),
    .hest_addr(hest_write_addr),
    .hest0_data(hest0_write_data),
    .hest1_data(hest1_write_data),
    .est_written(est_written)
  );

  // weights
  logic        hest_req;
  logic [7:0]  hest_addr;
  logic        hest_gnt;
  logic [95:0] hest_rdata;
  logic        wt_req;
  logic [7:0]  wt_addr;
  logic [95:0] wt_wdata;
  logic        wt_gnt;
  logic        pass_done;
  logic        wt_valid;

  inv_engine u_inv_engine (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .cfg_noise(cfg_noise_port),
    .cfg_wt_shift(cfg_wt_shift_port),
    .est_written(est_written),
    .hest_req(hest_req),
    .hest_addr(hest_addr),
    .hest_gnt(hest_gnt),
    .hest_rdata(hest_rdata),
    .wt_req(wt_req),
    .wt_addr(wt_addr),
    .wt_wdata(wt_wdata),
    .wt_gnt(wt_gnt),
    .pass_done(pass_done),
    .wt_valid(wt_valid)
  );

  // derotation and equalization
  logic        wt_read;
  logic [7:0]  wt_read_addr;
  logic        in_free_unit;
  logic [63:0] rx_word;
  logic [47:0] wt0_word;
  logic [47:0] wt1_word;
  logic        out_valid_unit;
  logic [63:0] out_data_unit;

  equalizer u_equalizer (
    .clk(clk),
    .rst_n(func_rst_n),
    .out_req(out_req_port),
    .out_done(out_done_port),
    .write_busy(in_valid_port),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .wt_read(wt_read),
    .wt_read_addr(wt_read_addr),
    .in_free(in_free_unit),
    .wt_valid(wt_valid),
    .cpe_valid(cpe_valid_port),
    .cpe_half(cpe_half_port),
    .cpe_cos(cpe_cos_port),
    .cpe_sin(cpe_sin_port),
    .half_out_shift(half_out_shift),
    .rx_word(rx_word),
    .wt0_word(wt0_word),
    .wt1_word(wt1_word),
    .out_valid(out_valid_unit),
    .out_data(out_data_unit)
  );

  // memory test
  logic [4:0]  sram_bist_en;
  logic [4:0]  sram_bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [47:0] hest0_dout;
  logic [47:0] hest1_dout;
  logic [47:0] wt0_dout;
  logic [47:0] wt1_dout;
  logic [63:0] rxbuf_dout;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [2:0]  mbist_fail_mem;
  logic [8:0]  mbist_fail_addr;

  mbist u_mbist (
    .clk(clk),
    .wsp_rst_n(wsp_rst_n_port),
    .start(bist_start_port),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .fail_mem(mbist_fail_mem),
    .fail_addr(mbist_fail_addr),
    .func_hold(func_hold),
    .sram_bist_en(sram_bist_en),
    .sram_bist_men(sram_bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_hest0(hest0_dout),
    .dout_hest1(hest1_dout),
    .dout_wt0(wt0_dout),
    .dout_wt1(wt1_dout),
    .dout_rxbuf(rxbuf_dout)
  );

  // estimate memories, interpolator writes win
  logic       hest_men;
  logic       hest_wen;
  logic [7:0] hest_pin_addr;

  assign hest_gnt = !hest_write;
  assign hest_men = (hest_write | hest_req) & !func_hold;
  assign hest_wen = hest_write;
  assign hest_pin_addr = hest_write ? hest_write_addr : hest_addr;

  sram_256x48 u_hest0 (
    .clk(clk),
    .bist_rst_n(wsp_rst_n),
    .men(hest_men),
    .wen(hest_wen),
    .ren(!hest_write),
    .addr(hest_pin_addr),
    .din(hest0_write_data),
    .dout(hest0_dout),
    .bist_en(sram_bist_en[0]),
    .bist_men(sram_bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[47:0])
  );

  sram_256x48 u_hest1 (
    .clk(clk),
    .bist_rst_n(wsp_rst_n),
    .men(hest_men),
    .wen(hest_wen),
    .ren(!hest_write),
    .addr(hest_pin_addr),
    .din(hest1_write_data),
    .dout(hest1_dout),
    .bist_en(sram_bist_en[1]),
    .bist_men(sram_bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[47:0])
  );

  // weight memories, equalizer reads win
  logic       wt_men;
  logic       wt_wen;
  logic [7:0] wt_pin_addr;

  assign wt_gnt = !wt_read;
  assign wt_men = (wt_read | wt_req) & !func_hold;
  assign wt_wen = !wt_read;
  assign wt_pin_addr = wt_read ? wt_read_addr : wt_addr;

  sram_256x48 u_wt0 (
    .clk(clk),
    .bist_rst_n(wsp_rst_n),
    .men(wt_men),
    .wen(wt_wen),
    .ren(wt_read),
    .addr(wt_pin_addr),
    .din(wt_wdata[47:0]),
    .dout(wt0_dout),
    .bist_en(sram_bist_en[2]),
    .bist_men(sram_bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[47:0])
  );

  sram_256x48 u_wt1 (
    .clk(clk),
    .bist_rst_n(wsp_rst_n),
    .men(wt_men),
    .wen(wt_wen),
    .ren(wt_read),
    .addr(wt_pin_addr),
    .din(wt_wdata[95:48]),
    .dout(wt1_dout),
    .bist_en(sram_bist_en[3]),
    .bist_men(sram_bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[47:0])
  );

  // receive buffer
  sram_512x64 u_rxbuf (
    .clk(clk),
    .bist_rst_n(wsp_rst_n),
    .men(rxbuf_men & !func_hold),
    .wen(rxbuf_wen),
    .ren(rxbuf_ren),
    .addr(rxbuf_addr),
    .din(rxbuf_din),
    .dout(rxbuf_dout),
    .bist_en(sram_bist_en[4]),
    .bist_men(sram_bist_men[4]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // read data registered beside each macro
  always_ff @(posedge clk) begin
    hest_rdata <= {hest1_dout, hest0_dout};
    wt0_word <= wt0_dout;
    wt1_word <= wt1_dout;
    rx_word <= rxbuf_dout;
  end

  // output port registers, the burst twice
  logic        out_valid_stage;
  logic [63:0] out_data_stage;

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      out_valid_stage <= 1'b0;
      out_valid <= 1'b0;
      in_free <= 1'b0;
      res_valid <= 1'b0;
      res_pass <= 1'b0;
    end else begin
      out_valid_stage <= out_valid_unit;
      out_valid <= out_valid_stage;
      in_free <= in_free_unit;
      res_valid <= res_valid_unit;
      res_pass <= pass_done;
    end
  end

  always_ff @(posedge clk) begin
    out_data_stage <= out_data_unit;
    out_data <= out_data_stage;
    res_data <= res_data_unit;
  end

  // status follows the engine, which walks its exit steps in a test reset
  always_ff @(posedge clk) begin
    bist_busy <= mbist_busy;
    bist_done <= mbist_done;
    bist_fail <= mbist_fail;
    bist_fail_mem <= mbist_fail_mem;
    bist_fail_addr <= mbist_fail_addr;
  end

endmodule
