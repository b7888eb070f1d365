`timescale 1ns / 1ps

module xpic_part_tb;

  localparam int SYMBOLS = 14;
  localparam int SYMBOL_PERIOD = 1024;
  localparam int SHORT_SYMBOL = 6;
  localparam int LATE_CLOSE = 7;
  localparam int BINS = 256;
  localparam int PILOTS = 32;
  localparam int NOISE = 256;
  localparam int WT_SHIFT = 18;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wsp_rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_close = 1'b0;
  logic [7:0]   in_bin = '0;
  logic [63:0]  in_data = '0;
  logic         in_free;
  logic         pe_valid = 1'b0;
  logic         pe_close = 1'b0;
  logic [4:0]   pe_index = '0;
  logic [127:0] pe_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_pass;
  logic         cpe_valid = 1'b0;
  logic         cpe_half = 1'b0;
  logic [15:0]  cpe_cos = '0;
  logic [15:0]  cpe_sin = '0;
  logic         out_req = 1'b0;
  logic         out_done = 1'b0;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [1:0]   cfg_pilot_period = '0;
  logic [4:0]   cfg_pilot_offset = '0;
  logic [2:0]   cfg_smooth_shift = '0;
  logic [3:0]   cfg_out_shift = '0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [2:0]   bist_fail_mem;
  logic [8:0]   bist_fail_addr;

  xpic_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .wsp_rst_n(wsp_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_close(in_close),
    .in_bin(in_bin),
    .in_data(in_data),
    .in_free(in_free),
    .pe_valid(pe_valid),
    .pe_close(pe_close),
    .pe_index(pe_index),
    .pe_data(pe_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_pass(res_pass),
    .cpe_valid(cpe_valid),
    .cpe_half(cpe_half),
    .cpe_cos(cpe_cos),
    .cpe_sin(cpe_sin),
    .out_req(out_req),
    .out_done(out_done),
    .out_valid(out_valid),
    .out_data(out_data),
    .cfg_pilot_period(cfg_pilot_period),
    .cfg_pilot_offset(cfg_pilot_offset),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_noise(16'(NOISE)),
    .cfg_wt_shift(5'(WT_SHIFT)),
    .cfg_out_shift(cfg_out_shift),
    .bist_start(1'b0),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mem(bist_fail_mem),
    .bist_fail_addr(bist_fail_addr)
  );

  always #4.1665 clk = !clk;

  // expected values from the Python model
  logic [67:0]  config_table [SYMBOLS];
  logic [127:0] pe_table [SYMBOLS * PILOTS];
  logic [63:0]  rx_table [SYMBOLS * BINS];
  logic [63:0]  res_table [SYMBOLS];
  logic [95:0]  hest_table [SYMBOLS * BINS];
  logic [63:0]  out_table [SYMBOLS * BINS];

  initial begin
    $readmemh("tests/cases/xpic_part_config.hex", config_table);
    $readmemh("tests/cases/xpic_part_pe.hex", pe_table);
    $readmemh("tests/cases/xpic_part_rx.hex", rx_table);
    $readmemh("tests/cases/xpic_part_res.hex", res_table);
    $readmemh("tests/cases/xpic_part_hest.hex", hest_table);
    $readmemh("tests/cases/xpic_part_out.hex", out_table);
  end

  function automatic logic [3:0] check_mode(int symbol);
    return config_table[symbol][55:52];
  endfunction

  function automatic int symbol_bins(int symbol);
    return int'(config_table[symbol][67:56]);
  endfunction

  int errors = 0;
  int checked_outputs = 0;
  int checked_zeros = 0;
  int checked_estimates = 0;
  int checked_residuals = 0;
  int passes = 0;
  int credits = 2;
  int credit_low = 2;
  int closed_symbols = 0;
  int residual_count = 0;
  int corrected_symbols = 0;
  int granted_symbols = 0;
  int output_count = 0;
  int interpolated_symbols = 0;
  int interpolations = 0;
  int cycle = 0;
  int gap_percent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // credits returned by the partition
  always @(posedge clk) begin
    if (in_free) begin
      credits <= credits + 1;
    end
    if (res_pass) begin
      passes <= passes + 1;
    end
  end

  // residual once per symbol
  always @(posedge clk) begin
    if (res_valid) begin
      if (res_data !== res_table[residual_count]) begin
        errors++;
        $display("residual of symbol %0d: got %h expected %h", residual_count, res_data, res_table[residual_count]);
      end else begin
        checked_residuals++;
      end
      residual_count <= residual_count + 1;
    end
  end

  // estimates in the memories after each interpolation, which belongs to the
  // latest close because a newer close stops a running interpolation
  int closes_seen = 0;
  int aborted = 0;

  always @(posedge clk) begin
    if (dut.u_smoother.beat_close) begin
      closes_seen <= closes_seen + 1;
      if (dut.u_interp.busy) begin
        aborted <= aborted + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (dut.est_written) begin
      interpolated_symbols = closes_seen - 1;
      for (int bin = 0; bin < BINS; bin++) begin
        logic [95:0] stored;
        stored = {dut.u_hest1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bin], dut.u_hest0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bin]};
        if (stored !== hest_table[interpolated_symbols * BINS + bin]) begin
          errors++;
          if (errors < 20) begin
            $display("estimate of symbol %0d bin %0d: got %h expected %h", interpolated_symbols, bin, stored, hest_table[interpolated_symbols * BINS + bin]);
          end
        end else begin
          checked_estimates++;
        end
      end
      interpolations <= interpolations + 1;
    end
  end

  // back-to-back symbols must reach the port sharing and the write guard
  int interp_waits = 0;
  int held_writes = 0;

  always @(posedge clk) begin
    if (dut.u_interp.read_request && !dut.u_interp.read_ready) begin
      interp_waits++;
    end
    if (dut.u_smoother.write_pending && !dut.u_smoother.write_now) begin
      held_writes++;
    end
  end

  // every bin returns a fixed number of cycles after its grant
  localparam int LATENCY = 11;

  int grant_cycles [$];
  int grant_bins [$];
  int latency_errors = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      if ((grant_cycles.size() == 0) || (cycle - grant_cycles.pop_front() != LATENCY)) begin
        latency_errors++;
      end
    end
  end

  // output in grant order
  always @(posedge clk) begin
    if (out_valid) begin
      int symbol;
      int bin;
      int index;
      index = grant_bins.pop_front();
      symbol = index / BINS;
      bin = index % BINS;
      if (check_mode(symbol) != 4'd0) begin
        if (out_data !== out_table[index]) begin
          errors++;
          if (errors < 20) begin
            $display("output of symbol %0d bin %0d: got %h expected %h", symbol, bin, out_data, out_table[index]);
          end
        end else if (check_mode(symbol) == 4'd1) begin
          checked_zeros++;
        end else begin
          checked_outputs++;
        end
      end
      output_count <= output_count + 1;
    end
  end

  bit close_owed = 1'b0;

  // procedural drivers change their signals just after an edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // bins and pilot estimates of one symbol, as the spine sends them
  task automatic send_symbol(int symbol);
    logic [67:0] settings;
    int bin_count;
    int period;
    int offset;
    int pilots;
    int next_pilot;
    int pending_pilot;
    int pending_delay;
    settings = config_table[symbol];
    period = 8 << ((settings[51:48] > 2) ? 2 : settings[51:48]);
    offset = int'(settings[47:40]);
    pilots = BINS / period;
    bin_count = symbol_bins(symbol);

    while (credits == 0) begin
      step();
    end
    cfg_pilot_period <= settings[49:48];
    cfg_pilot_offset <= settings[44:40];
    cfg_smooth_shift <= settings[38:36];
    cfg_out_shift <= settings[35:32];
    credits--;
    if (credits < credit_low) begin
      credit_low = credits;
    end

    next_pilot = 0;
    pending_pilot = -1;
    pending_delay = 0;
    for (int bin = 0; bin < bin_count; bin++) begin
      while (grant_slot || ($urandom_range(99) < gap_percent)) begin
        in_valid <= 1'b0;
        in_close <= 1'b0;
        pe_valid <= 1'b0;
        if (pending_pilot >= 0) begin
          pending_delay--;
          if (pending_delay <= 0) begin
            pe_valid <= 1'b1;
            pe_index <= 5'(pending_pilot);
            pe_data <= pe_table[symbol * PILOTS + pending_pilot];
            pending_pilot = -1;
          end
        end
        step();
      end
      pe_close <= close_owed && (bin == 5);
      if (close_owed && (bin == 5)) begin
        close_owed = 1'b0;
        closed_symbols++;
      end
      in_valid <= 1'b1;
      in_bin <= 8'(bin);
      in_data <= rx_table[symbol * BINS + bin];
      in_close <= bin == bin_count - 1;
      pe_valid <= 1'b0;
      if (pending_pilot >= 0) begin
        pending_delay--;
        if (pending_delay <= 0) begin
          pe_valid <= 1'b1;
          pe_index <= 5'(pending_pilot);
          pe_data <= pe_table[symbol * PILOTS + pending_pilot];
          pending_pilot = -1;
        end
      end
      if ((next_pilot < pilots) && (bin == offset + next_pilot * period + 1) && (bin < bin_count)) begin
        pending_pilot = next_pilot;
        pending_delay = 3;
        next_pilot++;
      end
      step();
    end
    in_valid <= 1'b0;
    in_close <= 1'b0;
    pe_valid <= 1'b0;

    // the last pilot, then the close
    while (pending_pilot >= 0) begin
      pending_delay--;
      if (pending_delay <= 0) begin
        pe_valid <= 1'b1;
        pe_index <= 5'(pending_pilot);
        pe_data <= pe_table[symbol * PILOTS + pending_pilot];
        pending_pilot = -1;
      end
      step();
      pe_valid <= 1'b0;
    end
    // this close goes out with the next symbol's first bins, as late as the
    // spine may send it, so the next estimates meet the interpolator
    if (symbol == LATE_CLOSE) begin
      close_owed = 1'b1;
    end else begin
      repeat (2) step();
      pe_close <= 1'b1;
      step();
      pe_close <= 1'b0;
      closed_symbols++;
    end
  endtask

  // input side
  initial begin
    repeat (6) step();
    rst_n <= 1'b1;
    wsp_rst_n <= 1'b1;
    repeat (4) step();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      int start;
      start = cycle;
      gap_percent = (symbol % 3 == 1) ? 30 : 0;
      send_symbol(symbol);
      if (symbol == 9) begin
        repeat (700) step();
      end
      // symbols 0 to 3 back to back, so both buffer halves fill; the short
      // symbol and the one after the late close follow at once
      while ((symbol >= 3) && (symbol != SHORT_SYMBOL - 1) && (symbol != LATE_CLOSE) && (cycle - start < SYMBOL_PERIOD)) begin
        step();
      end
    end
  end

  // corrections, one per residual
  initial begin
    forever begin
      step();
      if (res_valid) begin
        int symbol;
        symbol = corrected_symbols;
        repeat (20) step();
        cpe_valid <= 1'b1;
        cpe_half <= 1'(symbol % 2);
        cpe_cos <= config_table[symbol][31:16];
        cpe_sin <= config_table[symbol][15:0];
        step();
        cpe_valid <= 1'b0;
        corrected_symbols++;
      end
    end
  end

  // read grants once the correction and the close are out, never beside a bin
  int grant_left = 0;
  bit done_next = 1'b0;
  bit grant_slot = 1'b0;

  // drawn between edges, so both senders read the same value
  always @(negedge clk) begin
    grant_slot = (grant_left > 0) && ($urandom_range(99) < 85);
  end

  always @(posedge clk) begin
    out_req <= 1'b0;
    out_done <= 1'b0;
    if ((grant_left > 0) && grant_slot) begin
      out_req <= 1'b1;
      grant_cycles.push_back(cycle + 1);
      grant_bins.push_back(granted_symbols * BINS + symbol_bins(granted_symbols) - grant_left);
      grant_left--;
      done_next = grant_left == 0;
    end else if (done_next) begin
      out_done <= 1'b1;
      done_next = 1'b0;
      granted_symbols++;
    end else if ((grant_left == 0) && (corrected_symbols > granted_symbols) && (closed_symbols > granted_symbols)) begin
      grant_left = symbol_bins(granted_symbols);
    end
  end

  int compared_symbols = 0;
  int expected_outputs = 0;

  initial begin
    #1;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (check_mode(symbol) == 4'd2) begin
        compared_symbols++;
      end
      expected_outputs += symbol_bins(symbol);
    end
  end

  initial begin
    wait (granted_symbols == SYMBOLS);
    wait (output_count == expected_outputs);
    repeat (50) @(posedge clk);
    if (checked_outputs != compared_symbols * BINS || checked_zeros != BINS) begin
      errors++;
      $display("outputs checked %0d, zeros checked %0d", checked_outputs, checked_zeros);
    end
    if (checked_residuals != SYMBOLS || interpolations + aborted != SYMBOLS || aborted == 0) begin
      errors++;
      $display("residuals %0d, interpolations %0d, stopped %0d", checked_residuals, interpolations, aborted);
    end
    if (interp_waits == 0 || held_writes == 0) begin
      errors++;
      $display("state port never shared or no write held");
    end
    if (latency_errors != 0) begin
      errors++;
      $display("bin_count off the fixed latency %0d", latency_errors);
    end
    if (credits != 2) begin
      errors++;
      $display("credits at the end %0d", credits);
    end
    $display("outputs %0d, zero outputs %0d, estimates %0d, residuals %0d, weight passes %0d, lowest credit %0d, cycles %0d",
      checked_outputs, checked_zeros, checked_estimates, checked_residuals, passes, credit_low, cycle);
    $display("interpolator waits %0d, held state writes %0d, stopped interpolations %0d", interp_waits, held_writes, aborted);
    if (errors == 0) begin
      $display("PASS xpic_part_tb");
    end else begin
      $display("FAIL xpic_part_tb: %0d errors", errors);
      $fatal(1, "xpic_part_tb failed");
    end
    $finish;
  end

  initial begin
    #40ms;
    $fatal(1, "xpic_part_tb timed out");
  end

endmodule
