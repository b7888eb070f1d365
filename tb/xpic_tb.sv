module xpic_tb;

  localparam int CORE_RESET_CYCLES = 3;
  localparam int CTRL_RESET_CYCLES = 2;
  localparam int TEST_RESET_CYCLES = 1;
  localparam int WSP_STEP_CYCLES = 4;
  localparam int BIST_BITS = 61;
  localparam int REFRESH_LIMIT = 4096;
  // 255 frames and the latency, and two estimate windows that queues of 16 cover only 17 frames of
  localparam int REFRESH_FULL_RATE_MIN = 255 * 12 + 53 + 2 * (256 - 17 * 12);
  localparam int REFRESH_GAP = 300;
  localparam int REFRESH_READ = 6400;
  // puts partition 1's longest time near 7,900 cycles, which has bit 9 set
  localparam int REFRESH_PERIOD = 7600;
  localparam int REFRESH_TOLERANCE = 64;
  localparam int REFRESH_WATCH = 500;
  localparam int WATCHDOG_IDLE = 60000;
  localparam int SWEEP_FIRST_BEAT = 3 * 1024 + 300;
  localparam int SWEEP_SPACING = 2048;
  localparam int SWEEP_PREPARE = 400;
  localparam int SWEEP_SETTLE = 1600;
  localparam int SWEEP_WINDOW = 40;
  localparam int SWEEP_HELD = 4;
  localparam logic [31:0] ID_VALUE = 32'h5850_4943;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D5A_0C01;

  localparam logic [2:0] WIR_BYPASS = 3'd0;
  localparam logic [2:0] WIR_IDCODE = 3'd1;
  localparam logic [2:0] WIR_BIST = 3'd2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PILOT = 12'h004;
  localparam logic [11:0] ADDR_SMOOTH = 12'h008;
  localparam logic [11:0] ADDR_LOOP = 12'h00C;
  localparam logic [11:0] ADDR_NOISE = 12'h010;
  localparam logic [11:0] ADDR_SCALE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_REFRESH = 12'h01C;
  localparam logic [11:0] ADDR_PHASE = 12'h020;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h024;

  localparam logic [31:0] RESET_PILOT = 32'h0000_0200;
  localparam logic [31:0] RESET_SMOOTH = 32'h0000_0002;
  localparam logic [31:0] RESET_LOOP = 32'h0000_0401;
  localparam logic [31:0] RESET_NOISE = 32'h0000_0100;
  localparam logic [31:0] RESET_SCALE = 32'h0000_0A12;

  localparam logic [31:0] MASK_PILOT = 32'h0000_1F03;
  localparam logic [31:0] MASK_SMOOTH = 32'h0000_0007;
  localparam logic [31:0] MASK_LOOP = 32'h0000_0F07;
  localparam logic [31:0] MASK_NOISE = 32'h0000_FFFF;
  localparam logic [31:0] MASK_SCALE = 32'h0000_0F1F;

  localparam logic [3:0] STATUS_PILOT = 4'b0001;
  localparam logic [3:0] STATUS_SHORT = 4'b0010;
  localparam logic [3:0] STATUS_BIN = 4'b0100;
  localparam logic [3:0] STATUS_SOS = 4'b1000;

  localparam int CASE_CFG_LINES = 64;
  localparam int CASE_IN_LINES = 65536;
  localparam int CASE_OUT_LINES = 524288;
  localparam logic [47:0] CFG_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [47:0] CFG_MISSING = 48'hEEEE_EEEE_EEEE;
  localparam logic [79:0] IN_MISSING = {3'b011, 77'd0};
  localparam logic [95:0] OUT_MISSING = {4'hE, 92'd0};

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_DRAIN = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_READY = 3'd4;
  localparam logic [2:0] OP_RESET = 3'd5;
  localparam logic [2:0] OP_BIST = 3'd6;
  localparam logic [2:0] OP_END = 3'd7;

  localparam logic [3:0] LINE_EXACT_OR_ZERO = 4'd1;
  localparam logic [3:0] LINE_ONE_OF = 4'd2;
  localparam logic [3:0] LINE_ONE_OF_OR_ZERO = 4'd3;
  localparam logic [3:0] LINE_ALTERNATIVE = 4'd8;
  localparam logic [3:0] LINE_SEGMENT_END = 4'd15;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLDS = 2;
  localparam int READY_LOW = 3;


  typedef struct packed {
    logic [63:0] data;
    logic [9:0]  bin;
    logic        pilot;
    logic        sos;
    logic [15:0] gap;
    logic [15:0] symbol;
  } input_item_t;

  typedef struct packed {
    logic [9:0]  bin;
    logic        pilot;
    logic        sos;
    logic [15:0] symbol;
    logic [7:0]  epoch;
  } output_item_t;

  // plusargs and clock
  string test_name;
  int unsigned seed;
  real period_ns;
  longint half_period_ps;
  longint drive_delay_ps;
  logic clk = 1'b0;
  logic clock_go = 1'b0;

  // dut ports
  logic        rst_n;
  logic        ctrl_rst_n;
  logic        ctrl_phase;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [9:0]  in_bin;
  logic        in_pilot;
  logic        in_sos;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [9:0]  out_bin;
  logic        out_pilot;
  logic        out_sos;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        wsp_rst_n;
  logic        wsp_en;
  logic        wsp_select_wir;
  logic        wsp_capture;
  logic        wsp_shift;
  logic        wsp_update;
  logic        wsp_si;
  logic        wsp_so;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  xpic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_phase(ctrl_phase),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bin(in_bin),
    .in_pilot(in_pilot),
    .in_sos(in_sos),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bin(out_bin),
    .out_pilot(out_pilot),
    .out_sos(out_sos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .wsp_rst_n(wsp_rst_n),
    .wsp_en(wsp_en),
    .wsp_select_wir(wsp_select_wir),
    .wsp_capture(wsp_capture),
    .wsp_shift(wsp_shift),
    .wsp_update(wsp_update),
    .wsp_si(wsp_si),
    .wsp_so(wsp_so),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results
  int error_count;
  longint cycle;
  longint last_progress_cycle;

  int printed_count;

  task automatic fail(input string message);
    error_count++;
    if (printed_count < 60) begin
      printed_count++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // a wrong beat usually repeats for many bins, so only the first few print
  int case_errors;
  int case_symbol;
  int case_symbol_errors[int];

  task automatic fail_beat(input string message);
    error_count++;
    case_errors++;
    if (case_symbol_errors.exists(case_symbol)) begin
      case_symbol_errors[case_symbol]++;
    end else begin
      case_symbol_errors[case_symbol] = 1;
    end
    if (case_errors <= 8) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask

  // every input changes a quarter period after the rising edge, and every
  // output is sampled on the falling edge, so no race with the design's edge
  task automatic wait_drive();
    @(posedge clk);
    #(drive_delay_ps * 1ps);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) wait_drive();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sampled at the falling edge
  logic in_fire;
  logic out_fire;
  logic ctrl_edge;
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic [1:0] b_response;
  logic [1:0] r_response;
  logic [31:0] r_data;
  logic wso_sample;
  int rst_low;
  logic [7:0] rst_history;
  logic [7:0] ctrl_history;
  logic [7:0] wsp_history;
  logic [7:0] test_history;
  int wsp_high;
  int ctrl_low;
  int wsp_low;
  longint in_count;
  longint out_count;
  logic record_fires;
  longint fire_cycles[$];

  // stream state
  input_item_t source_queue[$];
  output_item_t expect_queue[$];
  input_item_t current_item;
  logic current_loaded;
  int gap_left;
  int gap_percent;
  int ready_mode;
  int ready_probability;
  int ready_high_cycles;
  int ready_low_cycles;
  int ready_count;
  logic [31:0] ready_random;
  logic source_enabled;
  logic track_enabled;
  logic checks_armed = 1'b0;
  logic datapath_disturbed;
  logic full_rate_check;
  longint run_limit_cycles;

  // case files
  logic [47:0] case_cfg[CASE_CFG_LINES];
  logic [79:0] case_in[CASE_IN_LINES];
  logic [95:0] case_out[CASE_OUT_LINES];
  string case_name;
  logic case_active;
  int out_index;
  int case_beats;

  // symbol tracker
  logic track_open;
  logic [7:0] current_epoch;
  longint epoch_cycle;
  int track_bin;
  int track_period;
  int track_offset;
  int symbols_closed;
  logic [3:0] status_expected;
  int shadow_period_code;
  int shadow_offset;
  longint window_start_count;
  longint window_start_cycle;
  longint window_end_count;
  longint window_end_cycle;
  longint window_from;
  longint window_to;

  function automatic int period_of(input int code);
    if (code == 0) begin
      return 8;
    end
    if (code == 1) begin
      return 16;
    end
    return 32;
  endfunction

  function automatic logic pilot_at(input int bin, input int period, input int offset);
    int local_bin;
    local_bin = bin % 256;
    return ((local_bin % period) == offset) || ((local_bin % period) == offset + 1);
  endfunction

  task automatic track_close();
    if (track_open) begin
      symbols_closed++;
    end
    track_open = 1'b0;
  endtask

  task automatic track_reset();
    track_open = 1'b0;
    track_bin = 0;
  endtask

  task automatic track_accept(input input_item_t item);
    output_item_t entry;
    if (item.sos) begin
      if (track_open && track_bin != 0) begin
        status_expected |= STATUS_SHORT;
        track_close();
      end
      track_open = 1'b1;
      track_bin = 0;
      track_period = period_of(shadow_period_code);
      track_offset = shadow_offset;
    end
    if (!track_open) begin
      status_expected |= STATUS_SOS;
      return;
    end
    if (int'(item.bin) != track_bin) begin
      status_expected |= STATUS_BIN;
    end
    if (item.pilot != pilot_at(track_bin, track_period, track_offset)) begin
      status_expected |= STATUS_PILOT;
    end
    entry.bin = 10'(track_bin);
    entry.pilot = pilot_at(track_bin, track_period, track_offset);
    entry.sos = (track_bin == 0);
    entry.symbol = item.symbol;
    entry.epoch = current_epoch;
    expect_queue.push_back(entry);
    track_bin++;
    if (track_bin == 1024) begin
      track_close();
    end
  endtask

  // falling edge monitor
  logic previous_out_stalled;
  logic [63:0] previous_out_data;
  logic [9:0] previous_out_bin;
  logic previous_out_pilot;
  logic previous_out_sos;
  logic previous_b_stalled;
  logic previous_r_stalled;
  logic [31:0] previous_r_data;
  int writes_open;
  int reads_open;
  int ctrl_running;
  logic previous_ctrl_phase;

  always @(negedge clk) begin
    in_fire = in_valid && in_ready;
    out_fire = out_valid && out_ready;
    ctrl_edge = ctrl_phase;
    aw_fire = ctrl_phase && axi_awvalid && axi_awready;
    w_fire = ctrl_phase && axi_wvalid && axi_wready;
    b_fire = ctrl_phase && axi_bvalid && axi_bready;
    ar_fire = ctrl_phase && axi_arvalid && axi_arready;
    r_fire = ctrl_phase && axi_rvalid && axi_rready;
    b_response = axi_bresp;
    r_response = axi_rresp;
    r_data = axi_rdata;
    wso_sample = wsp_so;
    rst_low = rst_n ? 0 : rst_low + 1;
    ctrl_low = ctrl_rst_n ? 0 : ctrl_low + 1;
    wsp_low = wsp_rst_n ? 0 : wsp_low + 1;
    wsp_high = wsp_rst_n ? wsp_high + 1 : 0;
    rst_history = {rst_history[6:0], rst_n};
    ctrl_history = {ctrl_history[6:0], ctrl_rst_n};
    wsp_history = {wsp_history[6:0], wsp_rst_n};

    // ports in reset, with the synchronizer delays of functional mode
    test_history = {test_history[6:0], test_mode};
    if (test_history == 8'h00 && (!rst_history[3] || !rst_history[4])) begin
      if (in_ready) begin
        fail("in_ready high while rst_n holds the core in reset");
      end
      if (out_valid) begin
        fail("out_valid high while rst_n holds the core in reset");
      end
    end
    if (test_history == 8'h00 && ctrl_history[3:2] == 2'b00 && !ctrl_phase) begin
      fail("ctrl_phase low while the control domain is in reset");
    end
    if (test_history == 8'h00 && (!ctrl_history[2] || !ctrl_history[3])) begin
      if (axi_awready || axi_wready || axi_arready) begin
        fail("AXI ready high while ctrl_rst_n holds the control domain in reset");
      end
      if (axi_bvalid || axi_rvalid) begin
        fail("AXI response valid while ctrl_rst_n holds the control domain in reset");
      end
    end

    if (test_history == 8'h00 && !wsp_history[3] && wsp_so) begin
      fail("wsp_so high while wsp_rst_n holds the test wrapper in reset");
    end

    // clk_ctrl runs at half rate outside its reset
    if (checks_armed && ctrl_history[4:0] == 5'h1F && ctrl_phase == previous_ctrl_phase) begin
      fail("ctrl_phase did not alternate");
    end
    ctrl_running = ctrl_rst_n ? ctrl_running + 1 : 0;
    previous_ctrl_phase = ctrl_phase;

    // full rate with out_ready high
    if (full_rate_check && in_valid && !in_ready && rst_history == 8'hFF) begin
      fail("input stalled while full rate is expected");
    end

    // the core reset acts three cycles after the port, so a bin taken in the
    // first two cycles after the release is dropped by it
    if (checks_armed && in_fire && rst_n && (!rst_history[1] || !rst_history[2])) begin
      fail("bin accepted in the cycles after the rst_n release is dropped by the reset that acts later");
    end

    // input side
    if (in_fire) begin
      in_count++;
      last_progress_cycle = cycle;
      if (record_fires) begin
        fire_cycles.push_back(cycle);
      end
      if (in_count == window_from) begin
        window_start_count = in_count;
        window_start_cycle = cycle;
      end
      if (in_count == window_to) begin
        window_end_count = in_count;
        window_end_cycle = cycle;
      end
      if (checks_armed && track_enabled) begin
        track_accept(current_item);
      end
    end

    // output side
    if (checks_armed && previous_out_stalled && !datapath_disturbed && rst_history == 8'hFF) begin
      if (!out_valid) begin
        fail("out_valid dropped before out_ready");
      end else if (out_data != previous_out_data || out_bin != previous_out_bin
                   || out_pilot != previous_out_pilot || out_sos != previous_out_sos) begin
        fail("output changed while out_ready was low");
      end
    end
    previous_out_stalled = out_valid && !out_ready;
    previous_out_data = out_data;
    previous_out_bin = out_bin;
    previous_out_pilot = out_pilot;
    previous_out_sos = out_sos;
    if (out_fire) begin
      out_count++;
      last_progress_cycle = cycle;
      if (checks_armed && case_active) begin
        check_case_output();
      end else if (checks_armed) begin
        check_output();
      end
    end

    // AXI protocol at each clk_ctrl edge
    if (ctrl_phase && ctrl_history[3:0] == 4'hF && checks_armed) begin
      if (previous_b_stalled && !axi_bvalid) begin
        fail("bvalid dropped before bready");
      end
      if (previous_r_stalled && (!axi_rvalid || axi_rdata != previous_r_data)) begin
        fail("read response changed before rready");
      end
      if (axi_bvalid && writes_open <= 0) begin
        fail("bvalid with no write outstanding");
      end
      if (axi_rvalid && reads_open <= 0) begin
        fail("rvalid with no read outstanding");
      end
      if (b_fire) begin
        writes_open--;
      end
      if (r_fire) begin
        reads_open--;
      end
      previous_b_stalled = axi_bvalid && !axi_bready;
      previous_r_stalled = axi_rvalid && !axi_rready;
      previous_r_data = axi_rdata;
    end
    if (!ctrl_rst_n) begin
      status_expected = 4'd0;
      shadow_period_code = 0;
      shadow_offset = 2;
      writes_open = 0;
      reads_open = 0;
      previous_b_stalled = 1'b0;
      previous_r_stalled = 1'b0;
    end
  end

  // bins of a stream cut by a reset may still leave in order until the reset acts
  task automatic check_output();
    int skip;
    while (expect_queue.size() > 0 && expect_queue[0].epoch != current_epoch && cycle > epoch_cycle) begin
      void'(expect_queue.pop_front());
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output bin %0d", out_bin));
      return;
    end

    // after a wrong beat, look ahead so that one lost or extra bin is reported once
    skip = 0;
    while (skip < expect_queue.size() && skip < 1100
           && (out_bin != expect_queue[skip].bin || out_pilot != expect_queue[skip].pilot
               || out_sos != expect_queue[skip].sos)) begin
      skip++;
    end
    if (skip == 0) begin
      void'(expect_queue.pop_front());
    end else if (skip < expect_queue.size() && skip < 1100) begin
      fail($sformatf("symbol %0d: output bin %0d sos %0b, %0d expected bins from symbol %0d bin %0d never left",
                     expect_queue[skip].symbol, out_bin, out_sos, skip, expect_queue[0].symbol, expect_queue[0].bin));
      repeat (skip + 1) begin
        void'(expect_queue.pop_front());
      end
    end else begin
      fail($sformatf("output bin %0d pilot %0b sos %0b not expected, next expected symbol %0d bin %0d pilot %0b sos %0b",
                     out_bin, out_pilot, out_sos, expect_queue[0].symbol, expect_queue[0].bin,
                     expect_queue[0].pilot, expect_queue[0].sos));
    end
  endtask

  // input driver
  task automatic present(input input_item_t item);
    in_valid = 1'b1;
    in_data = item.data;
    in_bin = item.bin;
    in_pilot = item.pilot;
    in_sos = item.sos;
  endtask

  task automatic present_idle();
    in_valid = 1'b0;
    in_data = 64'd0;
    in_bin = 10'd0;
    in_pilot = 1'b0;
    in_sos = 1'b0;
  endtask

  always begin
    wait_drive();
    if (source_enabled) begin
      drive_source();
    end
  end

  task automatic drive_source();
    if (in_fire) begin
      current_loaded = 1'b0;
    end
    if (!current_loaded && source_queue.size() > 0) begin
      current_item = source_queue.pop_front();
      current_loaded = 1'b1;
      gap_left = int'(current_item.gap);
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        gap_left += $urandom_range(1, 6);
      end
    end
    if (current_loaded && gap_left == 0) begin
      present(current_item);
    end else begin
      present_idle();
      if (gap_left > 0) begin
        gap_left--;
      end
    end
  endtask

  // replaces whatever the driver holds and presents the first new item at
  // once, so a handshake of the old item at the last edge must not advance it
  task automatic restart_source(input input_item_t items[$]);
    in_fire = 1'b0;
    source_queue = items;
    current_loaded = 1'b0;
    present_idle();
    if (source_queue.size() > 0) begin
      current_item = source_queue.pop_front();
      current_loaded = 1'b1;
      gap_left = 0;
      present(current_item);
    end
  endtask

  // output ready driver
  always begin
    wait_drive();
    ready_random ^= ready_random << 13;
    ready_random ^= ready_random >> 17;
    ready_random ^= ready_random << 5;
    ready_count++;
    case (ready_mode)
      READY_RANDOM: out_ready = (int'(ready_random[15:8]) < ready_probability);
      READY_HOLDS: begin
        if (ready_count >= ready_high_cycles + ready_low_cycles) begin
          ready_count = 0;
        end
        out_ready = (ready_count < ready_high_cycles);
      end
      READY_LOW: out_ready = 1'b0;
      default: out_ready = 1'b1;
    endcase
  end

  task automatic set_ready(input int mode, input logic [31:0] value);
    ready_mode = mode;
    ready_count = 0;
    ready_probability = int'(value[7:0]);
    ready_random = {value[31:16], 16'h9E37};
    ready_high_cycles = int'(value[31:16]);
    ready_low_cycles = int'(value[15:0]);
  endtask

  // watchdog
  initial begin
    forever begin
      #(half_period_ps * 2 * 1000 * 1ps);
      if (checks_armed && cycle - last_progress_cycle > WATCHDOG_IDLE) begin
        fail($sformatf("watchdog: no traffic progress, in_valid %0b in_ready %0b out_valid %0b out_ready %0b, %0d bins to send, %0d expected",
                       in_valid, in_ready, out_valid, out_ready, source_queue.size(), expect_queue.size()));
        finish_run();
      end
    end
  end

  initial begin
    #1ps;
    wait (run_limit_cycles > 0);
    wait (cycle > run_limit_cycles);
    fail($sformatf("watchdog: run exceeded %0d cycles", run_limit_cycles));
    finish_run();
  end

  // AXI master on clk_ctrl edges
  task automatic ctrl_step();
    int waited;
    waited = 0;
    do begin
      wait_drive();
      waited++;
    end while (!ctrl_edge && waited < 64);
    if (!ctrl_edge) begin
      fail("no clk_ctrl edge within 64 cycles");
    end
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int aw_delay, input int w_delay,
                                 input int b_delay, input logic immediate, output logic [1:0] response);
    logic aw_done;
    logic w_done;
    int steps;
    aw_done = 1'b0;
    w_done = 1'b0;
    steps = 0;
    if (!immediate) begin
      ctrl_step();
    end
    axi_bready = (b_delay == 0);
    while (!(aw_done && w_done) && steps < 200) begin
      if (!aw_done && steps >= aw_delay) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (!w_done && steps >= w_delay) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      ctrl_step();
      steps++;
      if (aw_fire) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
      end
    end
    writes_open++;
    steps = 0;
    while (!b_fire && steps < 200) begin
      axi_bready = (steps >= b_delay);
      ctrl_step();
      steps++;
    end
    axi_bready = 1'b1;
    response = b_response;
    if (!b_fire) begin
      fail($sformatf("write to %03h got no response", address));
      response = 2'b11;
    end
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int r_delay, input logic immediate,
                                output logic [31:0] data, output logic [1:0] response);
    int steps;
    if (!immediate) begin
      ctrl_step();
    end
    axi_rready = (r_delay == 0);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    steps = 0;
    do begin
      ctrl_step();
      steps++;
    end while (!ar_fire && steps < 200);
    axi_arvalid = 1'b0;
    reads_open++;
    steps = 0;
    while (!r_fire && steps < 200) begin
      axi_rready = (steps >= r_delay);
      ctrl_step();
      steps++;
    end
    axi_rready = 1'b1;
    data = r_data;
    response = r_response;
    if (!r_fire) begin
      fail($sformatf("read of %03h got no response", address));
      response = 2'b11;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write_timed(address, data, 4'hF, 0, 0, 0, 1'b0, response);
    if (response != 2'b00) begin
      fail($sformatf("write to %03h: response %0d", address, response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read_timed(address, 0, 1'b0, data, response);
    if (response != 2'b00) begin
      fail($sformatf("read of %03h: response %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic write_pilot(input int period_code, input int offset);
    axi_write(ADDR_PILOT, 32'(period_code) | (32'(offset) << 8));
    shadow_period_code = period_code;
    shadow_offset = offset;
  endtask

  task automatic check_status(input string what);
    logic [31:0] data;
    axi_read(ADDR_STATUS, data);
    if (data != {28'd0, status_expected}) begin
      fail($sformatf("%s: STATUS %08h, expected %08h", what, data, {28'd0, status_expected}));
    end
  endtask

  task automatic clear_status();
    axi_write(ADDR_STATUS, 32'h0000_000F);
    status_expected = 4'd0;
  endtask

  task automatic check_reset_values(input string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_PILOT, RESET_PILOT, what);
    expect_register(ADDR_SMOOTH, RESET_SMOOTH, what);
    expect_register(ADDR_LOOP, RESET_LOOP, what);
    expect_register(ADDR_NOISE, RESET_NOISE, what);
    expect_register(ADDR_SCALE, RESET_SCALE, what);
    expect_register(ADDR_STATUS, 32'd0, what);
  endtask

  // 1500 port, one step every WSP_STEP_CYCLES clk cycles
  task automatic wsp_step(input logic select_wir, input logic capture, input logic shift,
                          input logic update, input logic serial_in, output logic serial_out);
    while (wsp_high < 2) begin
      wait_drive();
    end
    serial_out = wso_sample;
    wsp_select_wir = select_wir;
    wsp_capture = capture;
    wsp_shift = shift;
    wsp_update = update;
    wsp_si = serial_in;
    wsp_en = 1'b1;
    wait_drive();
    wsp_en = 1'b0;
    wait_cycles(WSP_STEP_CYCLES - 1);
  endtask

  task automatic wir_write(input logic [2:0] instruction);
    logic unused;
    for (int i = 0; i < 3; i++) begin
      wsp_step(1'b1, 1'b0, 1'b1, 1'b0, instruction[i], unused);
    end
    wsp_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, unused);
  endtask

  task automatic dr_scan(input int length, input logic [63:0] shift_in, input logic capture,
                         input logic update, output logic [63:0] shift_out);
    logic unused;
    logic bit_out;
    shift_out = 64'd0;
    if (capture) begin
      wsp_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    end
    for (int i = 0; i < length; i++) begin
      wsp_step(1'b0, 1'b0, 1'b1, 1'b0, shift_in[i], bit_out);
      shift_out[i] = bit_out;
    end
    if (update) begin
      wsp_step(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, unused);
    end
  endtask

  task automatic check_idcode(input string what);
    logic [63:0] value;
    wir_write(WIR_IDCODE);
    dr_scan(32, 64'd0, 1'b1, 1'b0, value);
    if (value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic check_bypass();
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = {$urandom, $urandom};
    wir_write(WIR_BYPASS);
    dr_scan(40, pattern, 1'b0, 1'b0, value);
    for (int i = 1; i < 40; i++) begin
      if (value[i] != pattern[i - 1]) begin
        fail($sformatf("BYPASS: bit %0d out %0b, expected %0b", i, value[i], pattern[i - 1]));
      end
    end
  endtask

  // per partition {fail_addr[8:0], fail_mem[2:0], fail, done, busy} above the start bit
  typedef struct {
    logic [3:0] busy;
    logic [3:0] done;
    logic [3:0] failed;
    logic [2:0] memory[4];
    logic [8:0] address[4];
  } bist_state_t;

  task automatic bist_start();
    wir_write(WIR_BIST);
    dr_scan(BIST_BITS, 64'd1, 1'b0, 1'b1, bist_dummy);
  endtask

  logic [63:0] bist_dummy;

  task automatic bist_read(output bist_state_t state);
    logic [63:0] value;
    dr_scan(BIST_BITS, 64'd0, 1'b1, 1'b0, value);
    if (value[0]) begin
      fail("BIST register start bit reads 1");
    end
    for (int k = 0; k < 4; k++) begin
      state.busy[k] = value[15 * k + 1];
      state.done[k] = value[15 * k + 2];
      state.failed[k] = value[15 * k + 3];
      state.memory[k] = value[15 * k + 4 +: 3];
      state.address[k] = value[15 * k + 7 +: 9];
    end
  endtask

  task automatic bist_wait(input string what, input int limit, output int cycles_taken);
    bist_state_t state;
    longint started;
    started = cycle;
    do begin
      bist_read(state);
    end while ((state.busy != 4'd0 || state.done != 4'hF) && cycle - started < limit);
    cycles_taken = int'(cycle - started);
    if (state.busy != 4'd0) begin
      fail($sformatf("%s: BIST still busy after %0d cycles", what, limit));
    end
    if (state.done != 4'hF) begin
      fail($sformatf("%s: BIST done %04b, expected 1111", what, state.done));
    end
    if (state.failed != 4'd0) begin
      for (int k = 0; k < 4; k++) begin
        if (state.failed[k]) begin
          fail($sformatf("%s: BIST fails in partition %0d, memory %0d, address %0d",
                         what, k, state.memory[k], state.address[k]));
        end
      end
    end
  endtask

  // stimulus
  function automatic input_item_t make_item(input int symbol, input int bin, input logic [63:0] data);
    input_item_t item;
    item.data = data;
    item.bin = 10'(bin);
    item.pilot = pilot_at(bin, period_of(shadow_period_code), shadow_offset);
    item.sos = (bin == 0);
    item.gap = 16'd0;
    item.symbol = 16'(symbol);
    return item;
  endfunction

  // known pilot signs, restarted in every band
  function automatic int pilot_sign(input int pair);
    logic [6:0] state;
    logic feedback;
    state = 7'h7F;
    feedback = 1'b0;
    for (int j = 0; j <= pair; j++) begin
      feedback = state[6] ^ state[5];
      state = {state[5:0], feedback};
    end
    return feedback ? -1 : 1;
  endfunction

  task automatic push_ramp_symbol(input int symbol);
    input_item_t item;
    int period;
    int offset;
    int pair;
    int level;
    period = period_of(shadow_period_code);
    offset = shadow_offset;
    for (int bin = 0; bin < 1024; bin++) begin
      item = make_item(symbol, bin, random_bin());
      if (item.pilot) begin
        pair = ((bin % 256) - offset) / period;
        level = 8000 + (32767 - 8000) * pair / (256 / period - 1);
        item.data = {16'd0, 16'(-pilot_sign(pair) * level), 16'd0, 16'(pilot_sign(pair) * level)};
      end
      source_queue.push_back(item);
    end
  endtask

  function automatic logic [63:0] random_bin();
    logic [15:0] part[4];
    for (int i = 0; i < 4; i++) begin
      part[i] = 16'($signed($urandom_range(0, 16000)) - 8000);
    end
    return {part[3], part[2], part[1], part[0]};
  endfunction

  task automatic push_random_symbol(input int symbol, input int length);
    for (int bin = 0; bin < length; bin++) begin
      source_queue.push_back(make_item(symbol, bin, random_bin()));
    end
  endtask

  task automatic wait_input_drained(input int limit);
    longint started;
    started = cycle;
    while ((source_queue.size() > 0 || current_loaded) && cycle - started < limit) begin
      wait_drive();
    end
    if (source_queue.size() > 0 || current_loaded) begin
      fail($sformatf("input not taken within %0d cycles", limit));
    end
  endtask

  task automatic wait_output_drained(input int limit);
    longint started;
    started = cycle;
    while (expect_queue.size() > 0 && expect_queue[0].epoch != current_epoch) begin
      void'(expect_queue.pop_front());
    end
    while (expect_queue.size() > 0 && cycle - started < limit) begin
      wait_drive();
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("%0d bins still expected after %0d cycles, next symbol %0d bin %0d",
                     expect_queue.size(), limit, expect_queue[0].symbol, expect_queue[0].bin));
      expect_queue.delete();
    end
  endtask

  task automatic wait_drained();
    wait_input_drained(200000);
    wait_output_drained(8000);
    wait_cycles(20);
  endtask

  // resets
  task automatic core_reset(input int length);
    datapath_disturbed = 1'b1;
    rst_n = 1'b0;
    wait_cycles(length);
    current_epoch++;
    epoch_cycle = cycle;
    track_reset();
    symbols_closed = 0;
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    all_resets(4);
    checks_armed = 1'b1;
    wait_cycles(8);
    datapath_disturbed = 1'b0;
  endtask

  task automatic initial_values();
    error_count = 0;
    printed_count = 0;
    case_errors = 0;
    case_symbol = -1;
    cycle = 0;
    last_progress_cycle = 0;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wsp_rst_n = 1'b0;
    present_idle();
    out_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_awprot = 3'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_arprot = 3'd0;
    axi_rready = 1'b1;
    wsp_en = 1'b0;
    wsp_select_wir = 1'b0;
    wsp_capture = 1'b0;
    wsp_shift = 1'b0;
    wsp_update = 1'b0;
    wsp_si = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    in_fire = 1'b0;
    out_fire = 1'b0;
    ctrl_edge = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    ar_fire = 1'b0;
    r_fire = 1'b0;
    rst_low = 0;
    rst_history = 8'hFF;
    ctrl_history = 8'hFF;
    wsp_history = 8'hFF;
    test_history = 8'h00;
    wsp_high = 0;
    ctrl_low = 0;
    wsp_low = 0;
    in_count = 0;
    out_count = 0;
    current_loaded = 1'b0;
    gap_left = 0;
    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    ready_probability = 256;
    ready_high_cycles = 1;
    ready_low_cycles = 0;
    ready_count = 0;
    ready_random = 32'h1234_5678;
    source_enabled = 1'b1;
    track_enabled = 1'b1;
    case_active = 1'b0;
    out_index = 0;
    case_beats = 0;
    checks_armed = 1'b0;
    datapath_disturbed = 1'b0;
    run_limit_cycles = 0;
    track_open = 1'b0;
    current_epoch = 8'd0;
    epoch_cycle = 0;
    track_bin = 0;
    track_period = 8;
    track_offset = 2;
    symbols_closed = 0;
    status_expected = 4'd0;
    shadow_period_code = 0;
    shadow_offset = 2;
    window_from = -1;
    window_to = -1;
    window_start_count = 0;
    window_start_cycle = 0;
    window_end_count = 0;
    window_end_cycle = 0;
    previous_out_stalled = 1'b0;
    previous_b_stalled = 1'b0;
    previous_r_stalled = 1'b0;
    writes_open = 0;
    reads_open = 0;
    ctrl_running = 0;
    previous_ctrl_phase = 1'b0;
    full_rate_check = 1'b0;
    record_fires = 1'b0;
    fire_cycles.delete();
  endtask

  // case files from tests/cases
  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < CASE_CFG_LINES; i++) begin
      case_cfg[i] = CFG_MISSING;
    end
    for (int i = 0; i < CASE_IN_LINES; i++) begin
      case_in[i] = IN_MISSING;
    end
    for (int i = 0; i < CASE_OUT_LINES; i++) begin
      case_out[i] = OUT_MISSING;
    end
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out);
    if (case_cfg[0] == CFG_MISSING || case_in[0] == IN_MISSING || case_out[0] == OUT_MISSING) begin
      fail($sformatf("case %s: files missing or empty in tests/cases", name));
    end
    case_beats = 0;
    for (int i = 0; i < CASE_IN_LINES && case_in[i] != IN_MISSING; i++) begin
      if (!case_in[i][79]) begin
        case_beats++;
      end
    end
  endtask

  function automatic int segment_after(input int index);
    int position;
    position = index;
    while (position < CASE_OUT_LINES && case_out[position][95:92] != LINE_SEGMENT_END
           && case_out[position] != OUT_MISSING) begin
      position++;
    end
    return position + 1;
  endfunction

  // lines before the limit are consumed once only alternatives and segment ends remain
  function automatic logic consumed_to(input int limit);
    int position;
    position = out_index;
    while (position < limit && (case_out[position][95:92] == LINE_SEGMENT_END
                                || case_out[position][95:92] == LINE_ALTERNATIVE)) begin
      position++;
    end
    return position >= limit;
  endfunction

  function automatic logic consumed_all();
    int position;
    position = out_index;
    while (position < CASE_OUT_LINES && case_out[position][95:92] == LINE_SEGMENT_END) begin
      position++;
    end
    return position >= CASE_OUT_LINES || case_out[position] == OUT_MISSING;
  endfunction

  task automatic check_case_output();
    logic [95:0] line;
    logic [3:0] mode;
    int count;
    logic matched;
    line = case_out[out_index];
    mode = line[95:92];
    count = int'(line[91:80]);
    if (line == OUT_MISSING || mode == LINE_SEGMENT_END) begin
      fail_beat($sformatf("case %s: output bin %0d data %016h beyond the expected output (line %0d)",
                     case_name, out_bin, out_data, out_index));
      return;
    end
    if (mode > LINE_ONE_OF_OR_ZERO) begin
      fail($sformatf("case %s: line %0d has mode %0d where a beat is expected", case_name, out_index, mode));
    end
    if (out_sos) begin
      case_symbol++;
    end
    if (out_sos != line[76] || out_pilot != line[75] || out_bin != line[73:64]) begin
      fail_beat($sformatf("case %s line %0d: output bin %0d pilot %0b sos %0b, expected bin %0d pilot %0b sos %0b",
                     case_name, out_index, out_bin, out_pilot, out_sos, line[73:64], line[75], line[76]));
    end
    matched = (out_data == line[63:0]);
    if (mode == LINE_EXACT_OR_ZERO || mode == LINE_ONE_OF_OR_ZERO) begin
      matched |= (out_data == 64'd0);
    end
    if (mode == LINE_ONE_OF || mode == LINE_ONE_OF_OR_ZERO) begin
      for (int k = 1; k <= count; k++) begin
        if (case_out[out_index + k][95:92] != LINE_ALTERNATIVE) begin
          fail($sformatf("case %s: line %0d is not an alternative", case_name, out_index + k));
        end
        matched |= (out_data == case_out[out_index + k][63:0]);
      end
    end
    if (!matched) begin
      fail_beat($sformatf("case %s line %0d (mode %0d, %0d alternatives): bin %0d data %016h, expected %016h",
                     case_name, out_index, mode, count, out_bin, out_data, line[63:0]));
    end
    out_index++;
    while (out_index < CASE_OUT_LINES && case_out[out_index][95:92] == LINE_ALTERNATIVE) begin
      out_index++;
    end
  endtask

  task automatic case_wait(input string what, input int limit, input int target);
    longint started;
    started = cycle;
    while (!(target < 0 ? consumed_all() : consumed_to(target)) && cycle - started < limit) begin
      wait_drive();
    end
    if (!(target < 0 ? consumed_all() : consumed_to(target))) begin
      fail($sformatf("case %s: %s: output stopped at line %0d after %0d cycles",
                     case_name, what, out_index, limit));
    end
  endtask

  task automatic case_reset(input logic [2:0] ports, input int length);
    if (ports[0]) begin
      datapath_disturbed = 1'b1;
      rst_n = 1'b0;
    end
    if (ports[1]) begin
      ctrl_rst_n = 1'b0;
    end
    if (ports[2]) begin
      wsp_rst_n = 1'b0;
    end
    wait_cycles(length);
    if (ports[0]) begin
      out_index = segment_after(out_index);
    end
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wsp_rst_n = 1'b1;
  endtask

  task automatic case_bist();
    int taken;
    datapath_disturbed = 1'b1;
    bist_start();
    bist_wait({"case ", case_name}, 40000, taken);
    out_index = segment_after(out_index);
    datapath_disturbed = 1'b0;
  endtask

  task automatic play_case(input string name);
    logic [79:0] line;
    logic [2:0] operation;
    logic [63:0] value;
    logic [31:0] data;
    logic [1:0] response;
    logic after_reset;
    longint started;
    int index;
    logic finished;
    load_case(name);
    if (case_cfg[0] == CFG_MISSING) begin
      return;
    end
    all_resets(0);
    checks_armed = 1'b1;
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    for (int i = 0; i < CASE_CFG_LINES && case_cfg[i] != CFG_END && case_cfg[i] != CFG_MISSING; i++) begin
      axi_write(case_cfg[i][43:32], case_cfg[i][31:0]);
    end
    source_enabled = 1'b0;
    track_enabled = 1'b0;
    case_active = 1'b1;
    out_index = 0;
    case_errors = 0;
    case_symbol = -1;
    case_symbol_errors.delete();
    set_ready(READY_ALWAYS, 32'd0);
    window_from = 2048;
    window_to = case_beats;
    in_count = 0;
    index = 0;
    finished = 1'b0;
    after_reset = 1'b0;
    present_idle();
    while (!finished) begin
      if (index >= CASE_IN_LINES || case_in[index] == IN_MISSING) begin
        fail($sformatf("case %s: input ends without an end command", name));
        break;
      end
      line = case_in[index];
      value = line[63:0];
      if (!line[79]) begin
        if (line[78:77] != 2'd0 || line[74]) begin
          fail($sformatf("case %s: input line %0d is malformed", name, index));
          break;
        end
        in_valid = 1'b1;
        in_data = value;
        in_bin = line[73:64];
        in_pilot = line[75];
        in_sos = line[76];
        started = cycle;
        do begin
          wait_drive();
        end while (!in_fire && cycle - started < 20000);
        if (!in_fire) begin
          fail($sformatf("case %s: input line %0d not accepted in 20,000 cycles", name, index));
          break;
        end
        after_reset = 1'b0;
        index++;
        continue;
      end
      present_idle();
      operation = line[78:76];
      case (operation)
        OP_IDLE: wait_cycles(int'(value[31:0]));
        OP_DRAIN: case_wait("drain", 20000, int'(value[31:0]));
        OP_WRITE: begin
          axi_write_timed(line[75:64], value[31:0], value[35:32], 0, 0, 0, after_reset, response);
          if (response != 2'b00) begin
            fail($sformatf("case %s: write to %03h: response %0d", name, line[75:64], response));
          end
        end
        OP_READ: begin
          axi_read_timed(line[75:64], 0, after_reset, data, response);
          if (response != 2'b00 || (data & value[63:32]) != value[31:0]) begin
            fail($sformatf("case %s: read of %03h gives %08h response %0d, expected %08h under mask %08h",
                           name, line[75:64], data, response, value[31:0], value[63:32]));
          end
        end
        OP_READY: set_ready(int'(value[35:32]), value[31:0]);
        OP_RESET: case_reset(value[2:0], int'(value[31:16]));
        OP_BIST: case_bist();
        OP_END: begin
          case_wait("end", 20000, -1);
          set_ready(READY_ALWAYS, 32'd0);
          wait_cycles(8);
          datapath_disturbed = 1'b0;
          started = cycle;
          while (cycle - started < 2000) begin
            wait_drive();
            if (out_valid) begin
              fail($sformatf("case %s: out_valid after the last expected beat", name));
              break;
            end
          end
          finished = 1'b1;
        end
        default: fail($sformatf("case %s: unknown command %0d", name, operation));
      endcase
      after_reset = (operation == OP_RESET);
      index++;
    end
    case_active = 1'b0;
    source_enabled = 1'b1;
    track_enabled = 1'b1;
    set_ready(READY_ALWAYS, 32'd0);
    $display("case %s: %0d input beats, %0d output lines checked, %0d beats wrong",
             name, case_beats, out_index, case_errors);
    foreach (case_symbol_errors[symbol]) begin
      $display("case %s: output symbol %0d has %0d wrong beats", name, symbol, case_symbol_errors[symbol]);
    end
  endtask

  // clock
  initial begin
    wait (clock_go);
    forever begin
      #(half_period_ps * 1ps);
      clk = !clk;
    end
  end

  // main
  initial begin
    initial_values();
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period_ps = longint'(period_ns * 500.0);
    drive_delay_ps = half_period_ps / 2;
    clock_go = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    // the resets run starts from whatever state the design powers up in
    if (test_name == "resets") begin
      rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
      wsp_rst_n = 1'b1;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "freq_offset", "noise_only": run_limit_cycles = 100000;
      "irregular", "backpressure", "resets", "axi", "bist", "bist_update", "refresh_stalls": run_limit_cycles = 250000;
      default: run_limit_cycles = 50000;
    endcase

    case (test_name)
      "workload": run_workload();
      "phase_step": play_case("phase_step");
      "freq_offset": play_case("freq_offset");
      "pilot_pattern": play_case("pilot_pattern");
      "short_bands": begin
        play_case("short_bands");
        play_case("held_state");
      end
      "noise_only": begin
        play_case("noise_only");
        play_case("weak_signal");
      end
      "irregular": begin
        play_case("irregular");
        play_case("short_symbols");
        run_irregular();
      end
      "backpressure": begin
        play_case("backpressure_random");
        play_case("backpressure_holds");
        run_backpressure();
        run_refresh_stalls();
      end
      "refresh_stalls": run_refresh_stalls();
      "period_change": run_period_change();
      "resets": begin
        run_resets();
        play_case("reset_core");
        play_case("reset_ctrl");
        play_case("reset_scale");
      end
      "axi": begin
        play_case("axi");
        play_case("config");
        run_axi();
        run_refresh();
      end
      "bist": begin
        play_case("bist");
        run_bist();
        run_bist_update();
      end
      "bist_update": begin
        start_up();
        run_bist_update();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // axi
  task automatic check_rw(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    axi_write(address, value);
    expect_register(address, value & mask, "read back");
  endtask

  task automatic write_read_same(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] old_value, input logic [31:0] mask);
    logic aw_done;
    logic w_done;
    logic r_done;
    logic b_done;
    longint write_edge;
    longint read_edge;
    logic [31:0] data;
    int steps;
    aw_done = 1'b0;
    w_done = 1'b0;
    r_done = 1'b0;
    b_done = 1'b0;
    write_edge = 0;
    read_edge = 0;
    data = 32'd0;
    steps = 0;
    ctrl_step();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!(b_done && r_done) && steps < 100) begin
      ctrl_step();
      steps++;
      if (aw_fire) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
        writes_open++;
      end
      if (w_fire) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (aw_done && w_done && write_edge == 0) begin
        write_edge = cycle;
      end
      if (ar_fire) begin
        axi_arvalid = 1'b0;
        read_edge = cycle;
        reads_open++;
      end
      if (b_fire) begin
        b_done = 1'b1;
      end
      if (r_fire) begin
        r_done = 1'b1;
        data = r_data;
      end
    end
    if (!(b_done && r_done)) begin
      fail("write and read to one register did not both complete");
    end else if (write_edge == read_edge) begin
      if (data != (old_value & mask)) begin
        fail($sformatf("same-edge write and read of %03h: read %08h, expected the old value %08h",
                       address, data, old_value & mask));
      end
    end else begin
      $display("note: write and read of %03h accepted on different clk_ctrl edges", address);
      if (data != ((read_edge < write_edge ? old_value : value) & mask)) begin
        fail($sformatf("write and read of %03h: read %08h does not follow their order", address, data));
      end
    end
    expect_register(address, value & mask, "after the write and read on one edge");
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped[6];
    input_item_t items[$];
    start_up();

    // reset values
    check_reset_values("after reset");
    expect_register(ADDR_REFRESH, 32'd0, "after reset");
    expect_register(ADDR_PHASE, 32'd0, "after reset");
    expect_register(ADDR_SYMBOLS, 32'd0, "after reset");

    // read and write registers
    check_rw(ADDR_PILOT, MASK_PILOT, 32'hFFFF_FFFE);
    check_rw(ADDR_PILOT, MASK_PILOT, 32'h0000_0401);
    check_rw(ADDR_SMOOTH, MASK_SMOOTH, 32'hFFFF_FFFF);
    check_rw(ADDR_SMOOTH, MASK_SMOOTH, 32'h0000_0005);
    check_rw(ADDR_LOOP, MASK_LOOP, 32'hFFFF_FFFF);
    check_rw(ADDR_LOOP, MASK_LOOP, 32'h0000_0A03);
    check_rw(ADDR_NOISE, MASK_NOISE, 32'hFFFF_FFFF);
    check_rw(ADDR_NOISE, MASK_NOISE, 32'h0000_5A3C);
    check_rw(ADDR_SCALE, MASK_SCALE, 32'hFFFF_FFFF);
    check_rw(ADDR_SCALE, MASK_SCALE, 32'h0000_0511);
    for (int i = 0; i < 8; i++) begin
      data = $urandom;
      check_rw(ADDR_NOISE, MASK_NOISE, data);
      check_rw(ADDR_SCALE, MASK_SCALE, ~data);
    end

    // read-only registers ignore writes
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_REFRESH, 32'hFFFF_FFFF);
    axi_write(ADDR_PHASE, 32'hFFFF_FFFF);
    axi_write(ADDR_SYMBOLS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "after a write to ID");
    expect_register(ADDR_REFRESH, 32'd0, "after a write to REFRESH");
    expect_register(ADDR_PHASE, 32'd0, "after a write to PHASE");
    expect_register(ADDR_SYMBOLS, 32'd0, "after a write to SYMBOLS");

    // byte strobes
    axi_write(ADDR_NOISE, 32'h0000_FFFF);
    axi_write_timed(ADDR_NOISE, 32'hAAAA_5511, 4'b0001, 0, 0, 0, 1'b0, response);
    expect_register(ADDR_NOISE, 32'h0000_FF11, "strobe 0001");
    axi_write_timed(ADDR_NOISE, 32'hAAAA_5522, 4'b0010, 0, 0, 0, 1'b0, response);
    expect_register(ADDR_NOISE, 32'h0000_5511, "strobe 0010");
    axi_write_timed(ADDR_NOISE, 32'h1234_0000, 4'b1100, 0, 0, 0, 1'b0, response);
    expect_register(ADDR_NOISE, 32'h0000_5511, "strobe 1100");
    axi_write_timed(ADDR_NOISE, 32'h0000_0000, 4'b0000, 0, 0, 0, 1'b0, response);
    expect_register(ADDR_NOISE, 32'h0000_5511, "strobe 0000");
    axi_write(ADDR_SCALE, 32'h0000_0A11);
    axi_write(ADDR_PILOT, 32'h0000_0300);
    axi_write_timed(ADDR_PILOT, 32'h0000_0402, 4'b0001, 0, 0, 0, 1'b0, response);
    expect_register(ADDR_PILOT, 32'h0000_0302, "PILOT strobe 0001");
    axi_write_timed(ADDR_PILOT, 32'h0000_0501, 4'b0010, 0, 0, 0, 1'b0, response);
    expect_register(ADDR_PILOT, 32'h0000_0502, "PILOT strobe 0010");
    axi_write_timed(ADDR_SCALE, 32'h0000_0307, 4'b0010, 0, 0, 0, 1'b0, response);
    expect_register(ADDR_SCALE, 32'h0000_0311, "SCALE strobe 0010");

    // channel order and response stalls
    axi_write_timed(ADDR_SMOOTH, 32'h3, 4'hF, 0, 4, 0, 1'b0, response);
    expect_register(ADDR_SMOOTH, 32'h3, "AW before W");
    axi_write_timed(ADDR_SMOOTH, 32'h6, 4'hF, 5, 0, 0, 1'b0, response);
    expect_register(ADDR_SMOOTH, 32'h6, "W before AW");
    axi_write_timed(ADDR_SMOOTH, 32'h1, 4'hF, 0, 0, 6, 1'b0, response);
    expect_register(ADDR_SMOOTH, 32'h1, "B held");
    axi_read_timed(ADDR_SMOOTH, 7, 1'b0, data, response);
    if (data != 32'h1 || response != 2'b00) begin
      fail($sformatf("R held: read %08h response %0d", data, response));
    end
    for (int i = 0; i < 12; i++) begin
      int aw_delay;
      int w_delay;
      aw_delay = $urandom_range(0, 3);
      w_delay = $urandom_range(0, 3);
      data = $urandom;
      axi_write_timed(ADDR_NOISE, data, 4'hF, aw_delay, w_delay, $urandom_range(0, 2), 1'b0, response);
      if (response != 2'b00) begin
        fail($sformatf("write response %0d", response));
      end
      axi_read_timed(ADDR_NOISE, $urandom_range(0, 2), 1'b0, data, response);
      if (response != 2'b00) begin
        fail($sformatf("read response %0d", response));
      end
    end

    // unmapped addresses
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h02C;
    unmapped[2] = 12'h100;
    unmapped[3] = 12'h404;
    unmapped[4] = 12'h810;
    unmapped[5] = 12'hFFC;
    axi_write(ADDR_PILOT, RESET_PILOT);
    axi_write(ADDR_SMOOTH, RESET_SMOOTH);
    axi_write(ADDR_LOOP, RESET_LOOP);
    axi_write(ADDR_NOISE, RESET_NOISE);
    axi_write(ADDR_SCALE, RESET_SCALE);
    for (int i = 0; i < 6; i++) begin
      axi_write_timed(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, 1'b0, response);
      if (response != 2'b00) begin
        fail($sformatf("write to unmapped %03h: response %0d", unmapped[i], response));
      end
      axi_read_timed(unmapped[i], 0, 1'b0, data, response);
      if (response != 2'b00 || data != 32'd0) begin
        fail($sformatf("read of unmapped %03h: %08h response %0d", unmapped[i], data, response));
      end
    end
    check_reset_values("after writes to unmapped addresses");

    // write and read on one edge
    axi_write(ADDR_NOISE, 32'h0000_1111);
    write_read_same(ADDR_NOISE, 32'h0000_2222, 32'h0000_1111, MASK_NOISE);
    axi_write(ADDR_SCALE, 32'h0000_0A12);
    write_read_same(ADDR_SCALE, 32'h0000_0B13, 32'h0000_0A12, MASK_SCALE);
    axi_write(ADDR_NOISE, RESET_NOISE);
    axi_write(ADDR_SCALE, RESET_SCALE);

    // registers stay reachable while the core is in reset
    rst_n = 1'b0;
    datapath_disturbed = 1'b1;
    check_rw(ADDR_NOISE, MASK_NOISE, 32'h0000_0777);
    expect_register(ADDR_ID, ID_VALUE, "during core reset");
    expect_register(ADDR_REFRESH, 32'd0, "during core reset");
    expect_register(ADDR_PHASE, 32'd0, "during core reset");
    expect_register(ADDR_SYMBOLS, 32'd0, "during core reset");
    rst_n = 1'b1;
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    expect_register(ADDR_NOISE, 32'h0000_0777, "after core reset");
    axi_write(ADDR_NOISE, RESET_NOISE);

    // sticky errors and write one to clear
    source_queue.push_back(make_item(0, 5, random_bin()));
    source_queue[0].sos = 1'b0;
    push_random_symbol(1, 1024);
    wait_drained();
    check_status("bin before the first start of symbol");
    items.delete();
    push_random_symbol(2, 1024);
    source_queue[40].pilot = !source_queue[40].pilot;
    source_queue[300].bin = 10'd5;
    wait_drained();
    check_status("wrong pilot flag and bin index");
    push_random_symbol(3, 500);
    push_random_symbol(4, 1024);
    wait_drained();
    check_status("short symbol");
    axi_write_timed(ADDR_STATUS, 32'h0000_000F, 4'b0000, 0, 0, 0, 1'b0, response);
    check_status("write one with no strobe");
    axi_write(ADDR_STATUS, 32'h0000_0000);
    check_status("write zero");
    axi_write(ADDR_STATUS, 32'h0000_0001);
    status_expected &= ~STATUS_PILOT;
    check_status("pilot error cleared");
    axi_write(ADDR_STATUS, 32'h0000_0004);
    status_expected &= ~STATUS_BIN;
    check_status("bin error cleared");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFA);
    status_expected = 4'd0;
    check_status("all cleared");

    // a clear that meets a new error keeps the bit
    for (int bin = 0; bin < 1024; bin++) begin
      input_item_t item;
      item = make_item(5, bin, random_bin());
      if (bin > 0) begin
        item.bin = 10'(bin + 7);
      end
      source_queue.push_back(item);
    end
    wait_cycles(300);
    axi_write(ADDR_STATUS, 32'h0000_0004);
    check_status("bin error cleared while bin errors continue");
    wait_drained();
    clear_status();
    check_status("cleared after the stream");
    expect_register(ADDR_SYMBOLS, 32'(symbols_closed), "symbols closed");
  endtask

  // pass ends seen through REFRESH
  task automatic run_refresh();
    input_item_t items[$];
    int gap_bin[5];
    longint band_end[4];
    longint previous_end[4];
    longint started;
    longint released;
    longint spacing;
    longint expected;
    logic [31:0] refresh;
    logic [31:0] later;
    start_up();

    // One symbol every REFRESH_PERIOD cycles gives one pass each. A gap of
    // REFRESH_GAP cycles before one band moves the later bands, so that
    // partitions 1, 0, 3 and 2 in turn have the longest time between pass ends.
    gap_bin = '{512, 256, 0, 768, 512};
    for (int symbol = 0; symbol < 5; symbol++) begin
      items.delete();
      random_symbols(symbol, 1, items);
      if (gap_bin[symbol] != 0) begin
        items[gap_bin[symbol]].gap = 16'(REFRESH_GAP);
      end
      fire_cycles.delete();
      record_fires = 1'b1;
      restart_source(items);
      wait_input_drained(4000);
      record_fires = 1'b0;
      started = fire_cycles[0];
      for (int k = 0; k < 4; k++) begin
        band_end[k] = fire_cycles[256 * k + 255];
      end
      while (cycle < started + REFRESH_READ) begin
        wait_drive();
      end

      // a pass starts a fixed time after its band's last bin and, with the
      // same windows, takes the same time, so the pass ends are as far apart
      // as the bands; the tolerance covers a window at another point of the pass
      if (symbol > 0) begin
        expected = 0;
        for (int k = 0; k < 4; k++) begin
          spacing = band_end[k] - previous_end[k];
          if (spacing > expected) begin
            expected = spacing;
          end
        end
        axi_read(ADDR_REFRESH, refresh);
        if (int'(refresh[15:0]) < expected - REFRESH_TOLERANCE || int'(refresh[15:0]) > expected + REFRESH_TOLERANCE) begin
          fail($sformatf("symbol %0d: REFRESH gives %0d cycles between pass ends, the bands were %0d cycles apart",
                         symbol, refresh[15:0], expected));
        end
        if (refresh[31:16] != 16'(symbol + 1)) begin
          fail($sformatf("symbol %0d: REFRESH counts %0d passes in partition 0, expected %0d",
                         symbol, refresh[31:16], symbol + 1));
        end
      end
      previous_end = band_end;
      while (cycle < started + REFRESH_PERIOD) begin
        wait_drive();
      end
    end
    wait_output_drained(8000);

    // no estimates, no passes
    axi_read(ADDR_REFRESH, refresh);
    wait_cycles(REFRESH_READ);
    axi_read(ADDR_REFRESH, later);
    if (later != refresh) begin
      fail($sformatf("REFRESH moved from %08h to %08h with no traffic", refresh, later));
    end

    // after rst_n no time between pass ends can exceed the cycles since the reset
    core_reset(CORE_RESET_CYCLES);
    released = cycle;
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    items.delete();
    random_symbols(5, 1, items);
    restart_source(items);
    wait_input_drained(4000);
    wait_cycles(REFRESH_READ);
    axi_read(ADDR_REFRESH, refresh);
    if (refresh[15:0] == 16'd0 || longint'(refresh[15:0]) > cycle - released) begin
      fail($sformatf("REFRESH gives %0d cycles, only %0d cycles after rst_n", refresh[15:0], cycle - released));
    end
    if (refresh[31:16] != 16'd1) begin
      fail($sformatf("REFRESH counts %0d passes in partition 0 after rst_n and one symbol, expected 1", refresh[31:16]));
    end
    wait_output_drained(8000);
  endtask

  // irregular input
  task automatic run_irregular();
    start_up();

    // bins before the first start of symbol are dropped
    for (int bin = 0; bin < 20; bin++) begin
      source_queue.push_back(make_item(0, bin + 100, random_bin()));
      source_queue[bin].sos = 1'b0;
    end
    wait_drained();
    check_status("bins before the first start of symbol");
    clear_status();

    // The first symbol after reset is derotated by zero and loads the
    // smoothed pilots directly, so ramps of pilot values up to both ends of
    // the range drive the interpolation past the last pilot pair into
    // saturation.
    push_ramp_symbol(0);
    wait_drained();
    check_status("pilot ramp to full scale");

    // gaps, then the input stops after a whole symbol
    write_pilot(1, 5);
    gap_percent = 30;
    push_random_symbol(1, 1024);
    push_random_symbol(2, 1024);
    wait_input_drained(20000);
    wait_output_drained(6000);
    check_status("input gaps");

    // short symbols, one of them inside the first band
    gap_percent = 5;
    push_random_symbol(3, 600);
    push_random_symbol(4, 100);
    push_random_symbol(5, 1);
    push_random_symbol(6, 1024);
    wait_drained();
    check_status("short symbols");
    clear_status();

    // wrong pilot flag
    write_pilot(0, 3);
    push_random_symbol(7, 1024);
    source_queue[3].pilot = 1'b0;
    source_queue[700].pilot = 1'b1;
    wait_drained();
    check_status("wrong pilot flags");
    clear_status();

    // wrong bin index
    push_random_symbol(8, 1024);
    source_queue[513].bin = 10'd514;
    wait_drained();
    check_status("wrong bin index");
    clear_status();

    // short symbols inside the first band, whose successors' pilot
    // estimates reach partition 0 while it still interpolates
    write_pilot(0, 2);
    short_first_band(20, 8, 1'b0);
    wait_drained();
    check_status("short symbols in the first band");
    clear_status();

    // back to back, with the first pilot pair on bins 0 and 1, so that the
    // next symbol's first estimate can meet the interpolator's first reads
    write_pilot(0, 0);
    for (int symbol = 0; symbol < 24; symbol++) begin
      push_random_symbol(30 + symbol, 8 * $urandom_range(3, 30) + $urandom_range(0, 7));
    end
    push_random_symbol(54, 1024);
    wait_drained();
    check_status("short symbols back to back");
    clear_status();

    // bins after a closed symbol with no start of symbol
    write_pilot(2, 30);
    push_random_symbol(9, 1024);
    for (int bin = 0; bin < 8; bin++) begin
      source_queue.push_back(make_item(10, bin + 1, random_bin()));
      source_queue[source_queue.size() - 1].sos = 1'b0;
    end
    push_random_symbol(11, 1024);
    wait_drained();
    check_status("bins after a closed symbol");
    clear_status();

    // start of symbol on a bin of another index
    push_random_symbol(12, 1024);
    source_queue[0].bin = 10'd9;
    wait_drained();
    check_status("start of symbol with a wrong bin index");
    clear_status();
    expect_register(ADDR_SYMBOLS, 32'(symbols_closed), "symbols closed");
  endtask

  // The pilot offset changes with every symbol, and with period_change also
  // the period between 8 and 16. A smaller period right after a short symbol
  // can force a held state write out before the interpolator has read it.
  task automatic short_first_band(input int first, input int count, input logic period_change);
    for (int symbol = 0; symbol < count; symbol++) begin
      write_pilot(period_change ? symbol % 2 : shadow_period_code, 2 + symbol % 5);
      push_random_symbol(first + symbol, $urandom_range(40, 250));
      wait_input_drained(4000);
    end
    push_random_symbol(first + count, 1024);
  endtask

  // The case also accepts weights from an interpolation of the short symbol
  // that read one pilot state already updated by the next symbol.
  task automatic run_period_change();
    play_case("period_change");
    start_up();
    gap_percent = 5;
    short_first_band(0, 16, 1'b1);
    wait_drained();
    check_status("short symbols with period changes");
  endtask

  // output backpressure
  task automatic run_backpressure();
    longint accepted_before;
    start_up();
    set_ready(READY_RANDOM, 32'h0000_00A0);
    for (int symbol = 0; symbol < 6; symbol++) begin
      push_random_symbol(symbol, 1024);
    end

    // the input stalls behind a long hold and nothing is lost
    wait_input(1500);
    set_ready(READY_LOW, 32'd0);
    wait_cycles(100);
    accepted_before = in_count;
    wait_cycles(3000);
    if (in_count - accepted_before > 2048) begin
      fail($sformatf("%0d bins accepted while out_ready was held low", in_count - accepted_before));
    end
    if (in_ready) begin
      fail("input not stalled after 3,000 cycles with out_ready low");
    end
    set_ready(READY_RANDOM, 32'h0000_0040);
    wait_input(4000);
    set_ready(READY_HOLDS, {16'd1, 16'd1});
    wait_input(4600);
    set_ready(READY_HOLDS, {16'd3, 16'd40});
    wait_cycles(2000);
    set_ready(READY_ALWAYS, 32'd0);
    wait_drained();
    set_ready(READY_ALWAYS, 32'd0);
    check_status("after backpressure");
    expect_register(ADDR_SYMBOLS, 32'(symbols_closed), "symbols closed");
  endtask

  // REFRESH read every REFRESH_WATCH cycles while a case plays. A
  // partition's first pass end is timed from the reset, so reads count once
  // partition 0 has completed three passes and every partition two.
  task automatic play_case_refresh(input string name);
    logic [31:0] refresh;
    int longest;
    int reads;
    int over;
    longest = 0;
    reads = 0;
    over = 0;
    fork
      play_case(name);
      begin
        wait (case_active);
        while (case_active) begin
          for (int i = 0; i < REFRESH_WATCH && case_active; i++) begin
            wait_drive();
          end
          if (!case_active) begin
            break;
          end
          axi_read(ADDR_REFRESH, refresh);
          if (refresh[31:16] >= 16'd3) begin
            reads++;
            longest = int'(refresh[15:0]) > longest ? int'(refresh[15:0]) : longest;
            if (int'(refresh[15:0]) > REFRESH_LIMIT) begin
              if (over == 0) begin
                fail($sformatf("case %s: weight refresh takes %0d cycles, limit %0d", name, refresh[15:0], REFRESH_LIMIT));
              end
              over++;
            end
          end
        end
      end
    join
    $display("case %s: REFRESH[15:0] up to %0d cycles, %0d of %0d reads over %0d", name, longest, over, reads, REFRESH_LIMIT);
  endtask

  // weight refresh and snapshots after the output lags the input
  task automatic run_refresh_stalls();
    play_case_refresh("stall_refresh");
    play_case_refresh("stall_snapshot");
    play_case_refresh("short_refresh");
    play_case("reset_throttle");
  endtask

  // resets
  task automatic random_start(input int length);
    source_enabled = 1'b0;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wsp_rst_n = 1'b1;
    for (int i = 0; i < length; i++) begin
      wait_drive();
      in_valid = 1'($urandom_range(1));
      in_data = {$urandom, $urandom};
      in_bin = 10'($urandom);
      in_pilot = 1'($urandom);
      in_sos = ($urandom_range(99) < 3);
      out_ready = 1'($urandom_range(1));
      wsp_en = ($urandom_range(3) == 0);
      wsp_select_wir = 1'($urandom);
      wsp_capture = 1'($urandom);
      wsp_shift = 1'($urandom);
      wsp_update = 1'($urandom);
      wsp_si = 1'($urandom);
    end
    wsp_en = 1'b0;

    // transfers in flight when the resets arrive
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_NOISE;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_0123;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_SCALE;
    source_enabled = 1'b1;
  endtask

  // each port low for its own minimum length plus extra cycles
  task automatic all_resets(input int extra);
    datapath_disturbed = 1'b1;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wsp_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    source_queue.delete();
    current_loaded = 1'b0;
    present_idle();
    for (int i = 1; i <= CORE_RESET_CYCLES + extra; i++) begin
      wait_drive();
      if (i == TEST_RESET_CYCLES + extra) begin
        wsp_rst_n = 1'b1;
      end
      if (i == CTRL_RESET_CYCLES + extra) begin
        ctrl_rst_n = 1'b1;
      end
    end
    current_epoch++;
    epoch_cycle = cycle;
    track_reset();
    symbols_closed = 0;
    status_expected = 4'd0;
    in_count = 0;
    shadow_period_code = 0;
    shadow_offset = 2;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wsp_rst_n = 1'b1;
  endtask

  function automatic void random_symbols(input int first, input int count, ref input_item_t items[$]);
    for (int symbol = first; symbol < first + count; symbol++) begin
      for (int bin = 0; bin < 1024; bin++) begin
        items.push_back(make_item(symbol, bin, random_bin()));
      end
    end
  endfunction

  task automatic wait_input(input longint count);
    longint started;
    started = cycle;
    while (in_count < count && cycle - started < 20000) begin
      wait_drive();
    end
    if (in_count < count) begin
      fail($sformatf("input stopped at %0d bins, waiting for %0d", in_count, count));
    end
  endtask

  task automatic ctrl_reset_during_write(input int offset);
    ctrl_step();
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_NOISE;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_4321;
    axi_wstrb = 4'hF;
    for (int i = 0; i < offset; i++) begin
      wait_drive();
      if (ctrl_edge && aw_fire) begin
        axi_awvalid = 1'b0;
        writes_open++;
      end
      if (ctrl_edge && w_fire) begin
        axi_wvalid = 1'b0;
      end
    end
    ctrl_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    wait_cycles(CTRL_RESET_CYCLES);
    ctrl_rst_n = 1'b1;

    // first access after the reset
    expect_register_now(ADDR_NOISE, RESET_NOISE, $sformatf("ctrl_rst_n %0d cycles into a write", offset));
    if (axi_bvalid) begin
      fail("write response left over from before ctrl_rst_n");
    end
  endtask

  task automatic expect_register_now(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read_timed(address, 0, 1'b1, data, response);
    if (data != expected || response != 2'b00) begin
      fail($sformatf("%s: register %03h reads %08h response %0d, expected %08h",
                     what, address, data, response, expected));
    end
  endtask

  task automatic core_reset_during_write(input int offset);
    logic [31:0] value;
    logic [1:0] response;
    value = 32'(16'h1000 + offset);
    fork
      axi_write_timed(ADDR_NOISE, value, 4'hF, 0, 0, 0, 1'b0, response);
      begin
        wait_cycles(offset);
        rst_n = 1'b0;
        datapath_disturbed = 1'b1;
        wait_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
    join
    if (response != 2'b00) begin
      fail($sformatf("write with rst_n %0d cycles after it: response %0d", offset, response));
    end
    expect_register(ADDR_NOISE, value, $sformatf("rst_n %0d cycles after a write", offset));
  endtask

  task automatic run_resets();
    input_item_t items[$];

    // from a random start, all resets together
    random_start(300);
    all_resets(0);
    checks_armed = 1'b1;
    random_symbols(0, 2, items);
    restart_source(items);
    fork
      expect_register_now(ADDR_ID, ID_VALUE, "first read after all resets");
      check_idcode("first 1500 access after all resets");
    join
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    check_reset_values("after all resets");
    expect_register(ADDR_SYMBOLS, 32'd0, "after all resets");
    wait_drained();
    expect_register(ADDR_SYMBOLS, 32'd2, "two symbols after all resets");

    // core reset alone in mid-traffic
    axi_write(ADDR_NOISE, 32'h0000_0200);
    items.delete();
    random_symbols(10, 3, items);
    restart_source(items);
    wait_input(in_count + 1500);
    core_reset(CORE_RESET_CYCLES);
    items.delete();
    random_symbols(20, 2, items);
    restart_source(items);
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    wait_drained();
    expect_register(ADDR_NOISE, 32'h0000_0200, "NOISE kept through rst_n");
    expect_register(ADDR_SYMBOLS, 32'd2, "symbols after rst_n");
    check_status("after rst_n");

    // control reset alone in mid-traffic
    items.delete();
    random_symbols(30, 3, items);
    restart_source(items);
    wait_input(in_count + 100);
    full_rate_check = 1'b1;
    wait_input(in_count + 1400);
    ctrl_rst_n = 1'b0;
    wait_cycles(CTRL_RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    expect_register_now(ADDR_NOISE, RESET_NOISE, "first read after ctrl_rst_n");
    check_reset_values("after ctrl_rst_n");
    wait_input_drained(10000);
    full_rate_check = 1'b0;
    wait_drained();
    expect_register(ADDR_SYMBOLS, 32'd5, "symbols through ctrl_rst_n");

    // test port reset alone in mid-traffic
    items.delete();
    random_symbols(40, 3, items);
    restart_source(items);
    wait_input(in_count + 100);
    full_rate_check = 1'b1;
    wait_input(in_count + 1400);
    wsp_rst_n = 1'b0;
    wait_cycles(TEST_RESET_CYCLES);
    wsp_rst_n = 1'b1;
    check_idcode("first 1500 access after wsp_rst_n");
    wait_input_drained(10000);
    full_rate_check = 1'b0;
    wait_drained();
    check_status("after wsp_rst_n");

    // all together in mid-traffic
    items.delete();
    random_symbols(50, 3, items);
    restart_source(items);
    wait_input(in_count + 1700);
    all_resets(0);
    items.delete();
    random_symbols(60, 2, items);
    restart_source(items);
    fork
      expect_register_now(ADDR_ID, ID_VALUE, "first read after all resets in traffic");
      check_idcode("first 1500 access after all resets in traffic");
    join
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    wait_drained();
    check_reset_values("after all resets in traffic");
    expect_register(ADDR_SYMBOLS, 32'd2, "symbols after all resets in traffic");

    // a reset in each cycle of a write between the clocks
    for (int offset = 0; offset < 8; offset++) begin
      ctrl_reset_during_write(offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      core_reset_during_write(offset);
    end
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    items.delete();
    random_symbols(70, 1, items);
    restart_source(items);
    wait_drained();
    expect_register(ADDR_SYMBOLS, 32'd1, "symbols after the reset sweep");

    test_mode_resets();
  endtask

  // In test mode rst_n, wsp_rst_n and the first control reset stage skip
  // their synchronizers. The control clock then runs at the clk rate, so no
  // AXI transfer is made until test_mode is low again.
  task automatic test_mode_resets();
    logic [63:0] value;
    input_item_t items[$];
    axi_write(ADDR_NOISE, 32'h0000_0321);
    wir_write(WIR_IDCODE);
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(4);
    if (!in_ready || !axi_awready || !axi_arready) begin
      fail("in test mode: in_ready, awready or arready low before the resets");
    end
    datapath_disturbed = 1'b1;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wsp_rst_n = 1'b0;
    wait_drive();
    wait_drive();
    if (in_ready) begin
      fail("in test mode: in_ready high one cycle after rst_n fell");
    end
    if (axi_awready || axi_wready || axi_arready) begin
      fail("in test mode: AXI ready high one cycle after ctrl_rst_n fell");
    end
    wait_cycles(4);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wsp_rst_n = 1'b1;
    wait_cycles(4);
    test_mode = 1'b0;
    current_epoch++;
    epoch_cycle = cycle;
    track_reset();
    symbols_closed = 0;
    wait_cycles(8);
    datapath_disturbed = 1'b0;

    // the wsp reset selected BYPASS, which captures 0
    dr_scan(32, 64'd0, 1'b1, 1'b0, value);
    if (value[31:0] != 32'd0) begin
      fail($sformatf("after wsp_rst_n in test mode the data register gives %08h, BYPASS expected", value[31:0]));
    end
    check_reset_values("after ctrl_rst_n in test mode");
    items.delete();
    random_symbols(80, 1, items);
    restart_source(items);
    wait_drained();
    expect_register(ADDR_SYMBOLS, 32'd1, "symbols after the resets in test mode");
  endtask

  // memory test
  task automatic wait_stall(input string what);
    int low;
    longint started;
    low = 0;
    started = cycle;
    while (low < 4 && cycle - started < 200) begin
      wait_drive();
      low = in_ready ? 0 : low + 1;
    end
    if (low < 4) begin
      fail($sformatf("%s: input did not stall", what));
    end
  endtask

  task automatic bist_state_expect(input string what, input logic [3:0] busy, input logic [3:0] done);
    bist_state_t state;
    bist_read(state);
    if (state.busy != busy || state.done != done || state.failed != 4'd0) begin
      fail($sformatf("%s: BIST busy %04b done %04b fail %04b, expected busy %04b done %04b fail 0000",
                     what, state.busy, state.done, state.failed, busy, done));
    end
  endtask

  // the start pulse leaves the wrapper two cycles after the update step
  task automatic bist_abort_early(input int delay);
    wir_write(WIR_BIST);
    dr_scan(BIST_BITS, 64'd1, 1'b0, 1'b0, bist_dummy);
    while (wsp_high < 2) begin
      wait_drive();
    end
    wsp_select_wir = 1'b0;
    wsp_capture = 1'b0;
    wsp_shift = 1'b0;
    wsp_update = 1'b1;
    wsp_en = 1'b1;
    wait_drive();
    wsp_en = 1'b0;
    wait_cycles(delay - 1);
    wsp_rst_n = 1'b0;
    wait_cycles(TEST_RESET_CYCLES);
    wsp_rst_n = 1'b1;
    wait_cycles(20);
    if (!in_ready) begin
      fail($sformatf("in_ready low 20 cycles after wsp_rst_n %0d cycles into a BIST start", delay));
    end
    wir_write(WIR_BIST);
    bist_state_expect($sformatf("wsp_rst_n %0d cycles after the update step", delay), 4'd0, 4'd0);
  endtask

  task automatic run_bist();
    input_item_t items[$];
    int idle_time;
    int taken;
    start_up();
    check_idcode("after reset");
    check_bypass();
    check_idcode("after BYPASS");

    // idle
    wir_write(WIR_BIST);
    bist_state_expect("after reset", 4'd0, 4'd0);
    bist_start();
    wait_cycles(10);
    if (in_ready) begin
      fail("in_ready high during BIST");
    end
    bist_wait("idle", 40000, idle_time);
    $display("BIST takes %0d cycles", idle_time);

    // started during traffic
    items.delete();
    random_symbols(0, 3, items);
    restart_source(items);
    wait_input(in_count + 1800);
    bist_start();
    wait_stall("BIST in traffic");
    datapath_disturbed = 1'b1;
    current_epoch++;
    epoch_cycle = cycle;
    track_reset();
    symbols_closed = 0;
    items.delete();
    random_symbols(10, 2, items);
    restart_source(items);
    bist_wait("in traffic", 40000, taken);
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    wait_drained();
    check_status("after BIST in traffic");
    expect_register(ADDR_SYMBOLS, 32'(symbols_closed), "symbols since BIST");

    // interrupted by wsp_rst_n
    items.delete();
    random_symbols(20, 3, items);
    restart_source(items);
    wait_input(in_count + 1000);
    bist_start();
    wait_stall("BIST before wsp_rst_n");
    datapath_disturbed = 1'b1;
    current_epoch++;
    epoch_cycle = cycle;
    track_reset();
    items.delete();
    random_symbols(30, 2, items);
    restart_source(items);
    wait_cycles(3000);
    wsp_rst_n = 1'b0;
    wait_cycles(TEST_RESET_CYCLES);
    wsp_rst_n = 1'b1;
    wait_input(in_count + 1);
    wait_cycles(8);
    datapath_disturbed = 1'b0;
    wir_write(WIR_BIST);
    bist_state_expect("after wsp_rst_n", 4'd0, 4'd0);
    wait_drained();
    bist_start();
    bist_wait("after wsp_rst_n", 40000, taken);

    // wsp_rst_n in each step of the entry handover
    for (int delay = 1; delay <= 6; delay++) begin
      bist_abort_early(delay);
    end
    track_reset();

    // rst_n does not disturb a run
    bist_start();
    wait_cycles(3000);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    bist_wait("with rst_n", 40000, taken);
    if (taken > idle_time + 400) begin
      fail($sformatf("BIST with rst_n took %0d cycles, %0d without", taken, idle_time));
    end
    items.delete();
    random_symbols(40, 2, items);
    restart_source(items);
    wait_drained();
    check_status("after BIST with rst_n");
    check_idcode("after BIST");
  endtask

  // BIST start whose update step meets a wsp reset
  typedef enum {RESTART_NONE, RESTART_PLAIN, RESTART_RESET} restart_t;

  task automatic start_sweep_case(input logic reset_first);
    input_item_t items[$];
    input_item_t item;
    int symbol;
    if (reset_first) begin
      all_resets(0);
      wait_cycles(8);
      datapath_disturbed = 1'b0;
    end
    symbol = -1;
    for (int i = 0; i < CASE_IN_LINES && case_in[i] != IN_MISSING && !case_in[i][79]; i++) begin
      item.data = case_in[i][63:0];
      item.bin = case_in[i][73:64];
      item.pilot = case_in[i][75];
      item.sos = case_in[i][76];
      item.gap = 16'd0;
      symbol += int'(item.sos);
      item.symbol = 16'(symbol);
      items.push_back(item);
    end
    out_index = 0;
    case_errors = 0;
    case_symbol = -1;
    in_count = 0;
    restart_source(items);
  endtask

  task automatic sweep_input(input longint count, output logic reached);
    longint limit;
    longint started;
    limit = count - in_count + 2000;
    started = cycle;
    while (in_count < count && cycle - started < limit) begin
      wait_drive();
    end
    reached = (in_count >= count);
    if (!reached) begin
      fail($sformatf("bist_update: input stopped at beat %0d before beat %0d", in_count, count));
    end
  endtask

  // Cycle u holds the update step, and wsp_rst_n is low from cycle u + delay
  // for length cycles. The input is stopped at the first cycle with in_ready
  // low, since a run discards everything that the datapath holds.
  task automatic update_meets_reset(input int delay, input int length, output int first_low, output int low_cycles);
    input_item_t none[$];
    first_low = -1;
    low_cycles = 0;
    for (int t = -3; t < SWEEP_WINDOW; t++) begin
      if (t >= 0 && !in_ready && first_low < 0) begin
        first_low = t;
        restart_source(none);
      end
      if (t >= 0 && !in_ready) begin
        low_cycles++;
      end
      wsp_rst_n = !(t >= delay && t < delay + length);
      wsp_select_wir = 1'b0;
      wsp_capture = 1'b0;
      wsp_shift = 1'b0;
      wsp_update = (t == 0);
      wsp_en = (t == 0);
      wait_drive();
    end
    wsp_rst_n = 1'b1;
    wsp_en = 1'b0;
    wsp_update = 1'b0;
  endtask

  // first expected line of a symbol, or -1 for the end of the case
  function automatic int symbol_line(input int symbol);
    int count;
    count = -1;
    for (int i = 0; i < CASE_OUT_LINES && case_out[i] != OUT_MISSING; i++) begin
      if (case_out[i][95:92] <= LINE_ONE_OF_OR_ZERO && case_out[i][76]) begin
        count++;
        if (count == symbol) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  function automatic string relative_cycle(input int offset);
    if (offset < 0) begin
      return $sformatf("u-%0d", -offset);
    end
    return $sformatf("u+%0d", offset);
  endfunction

  task automatic run_bist_update();
    int held[2] = '{1, SWEEP_HELD};
    int delays[$];
    int lengths[$];
    logic reached;
    int first_low;
    int low_cycles;
    int errors;
    longint event_beat;
    longint started;
    int last_symbol;
    restart_t restart;
    string what;
    bist_state_t state;
    load_case("bist_update");
    case_active = 1'b1;
    track_enabled = 1'b0;

    // the reset in the cycle of the step first, then every other delay, with one cycle and held
    delays.push_back(0);
    lengths.push_back(1);
    foreach (held[k]) begin
      for (int delay = -3; delay <= 4; delay++) begin
        if (delay != 0 || held[k] != 1) begin
          delays.push_back(delay);
          lengths.push_back(held[k]);
        end
      end
    end

    restart = RESTART_RESET;
    event_beat = SWEEP_FIRST_BEAT;
    foreach (delays[i]) begin
      what = {"wsp_rst_n low in ", relative_cycle(delays[i])};
      if (lengths[i] > 1) begin
        what = {what, " to ", relative_cycle(delays[i] + lengths[i] - 1)};
      end
      if (restart != RESTART_NONE) begin
        start_sweep_case(restart == RESTART_RESET);
        event_beat = SWEEP_FIRST_BEAT;
      end
      errors = error_count;
      restart = RESTART_RESET;

      // BIST selected and start shifted in without its update
      sweep_input(event_beat - SWEEP_PREPARE, reached);
      if (!reached) begin
        continue;
      end
      wir_write(WIR_BIST);
      dr_scan(BIST_BITS, 64'd1, 1'b0, 1'b0, bist_dummy);
      sweep_input(event_beat, reached);
      if (!reached) begin
        continue;
      end
      update_meets_reset(delays[i], lengths[i], first_low, low_cycles);

      // ignored: no stall, no run, and the traffic goes on
      if (first_low < 0) begin
        wir_write(WIR_BIST);
        bist_state_expect({"start ignored with ", what}, 4'd0, 4'd0);
        sweep_input(event_beat + SWEEP_SETTLE, reached);
        if (reached && error_count == errors) begin
          restart = RESTART_NONE;
        end
        $display("bist_update: %s: start ignored", what);
        event_beat += SWEEP_SPACING;
        continue;
      end

      // A run, aborted or complete, holds the input until its exit sequence
      // ends, and the datapath then restarts as after rst_n. Only a step two
      // or more cycles after the release of wsp_rst_n can start a whole run.
      started = cycle;
      while (!in_ready && cycle - started < 20000) begin
        wait_drive();
        low_cycles++;
      end
      if (!in_ready) begin
        fail($sformatf("bist_update: %s: in_ready low for 20,000 cycles from u+%0d", what, first_low));
        continue;
      end
      wir_write(WIR_BIST);
      bist_read(state);
      if (state.busy == 4'd0 && state.done == 4'd0 && state.failed == 4'd0) begin
        $display("bist_update: %s: run aborted, in_ready low for %0d cycles from u+%0d", what, low_cycles, first_low);
      end else if (state.busy == 4'd0 && state.done == 4'hF && state.failed == 4'd0
                   && delays[i] + lengths[i] + 2 <= 0) begin
        $display("bist_update: %s: run completed, in_ready low for %0d cycles from u+%0d", what, low_cycles, first_low);
      end else begin
        fail($sformatf("bist_update: %s: after in_ready fell at u+%0d, BIST busy %04b done %04b fail %04b",
                       what, first_low, state.busy, state.done, state.failed));
      end
      if (error_count == errors) begin
        restart = RESTART_PLAIN;
      end
    end

    // The last playback stops two symbols after the last start, and not
    // before symbol 5, so that a restart is seen to give weighted bins.
    if (restart != RESTART_NONE) begin
      start_sweep_case(restart == RESTART_RESET);
    end
    last_symbol = int'(current_item.symbol) + 2 < 5 ? 5 : int'(current_item.symbol) + 2;
    while (source_queue.size() > 0 && int'(source_queue[$].symbol) > last_symbol) begin
      void'(source_queue.pop_back());
    end
    wait_input_drained(20000);
    case_wait("end", 20000, symbol_line(last_symbol + 1));
    started = cycle;
    while (cycle - started < 2000) begin
      wait_drive();
      if (out_valid) begin
        fail("case bist_update: out_valid after the last expected beat");
        break;
      end
    end
    $display("case bist_update: %0d output lines checked in the last playback, %0d beats wrong", out_index, case_errors);
    case_active = 1'b0;
    track_enabled = 1'b1;
  endtask

  // sustained workload
  task automatic run_workload();
    logic [31:0] refresh;
    real rate;
    play_case("workload");
    if (window_end_cycle <= window_start_cycle) begin
      fail("workload: no measurement window");
      return;
    end
    rate = real'(window_end_count - window_start_count) / real'(window_end_cycle - window_start_cycle);
    $display("FIGURE bins_per_cycle %0.4f", rate);
    axi_read(ADDR_REFRESH, refresh);
    $display("FIGURE refresh_cycles %0d", refresh[15:0]);
    $display("FIGURE weight_passes %0d", refresh[31:16]);
    if (refresh[15:0] == 16'd0 || int'(refresh[15:0]) > REFRESH_LIMIT) begin
      fail($sformatf("weight refresh takes %0d cycles, limit %0d", refresh[15:0], REFRESH_LIMIT));
    end

    // A pass computes for 256 x 12 + 53 cycles, and every whole equalizer
    // window inside it adds 264 - 4 x 12 cycles. At full rate a pass of that
    // length always holds three whole windows, so no pass is shorter.
    if (int'(refresh[15:0]) < REFRESH_FULL_RATE_MIN) begin
      fail($sformatf("weight refresh takes %0d cycles, at least %0d expected at full rate",
                     refresh[15:0], REFRESH_FULL_RATE_MIN));
    end
    if (refresh[31:16] < 16'd3) begin
      fail($sformatf("only %0d weight passes in partition 0 over the workload", refresh[31:16]));
    end
  endtask

endmodule
