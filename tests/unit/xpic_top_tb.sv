`timescale 1ns / 1ps

module xpic_top_tb;

  logic clk = 1'b0;
  always #4.1665 clk = !clk;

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
    .axi_awprot(3'd0),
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
    .axi_arprot(3'd0),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h024;

  typedef struct packed {
    logic [63:0] data;
    logic [9:0]  bin;
    logic        pilot;
    logic        sos;
  } item_t;

  item_t stimulus [$];
  item_t expected [$];

  int valid_percent;
  int ready_percent;
  int accepted;
  int returned;
  int mismatches;
  int stalls;
  int first_accept;
  int first_return;
  int last_return;
  int ready_violations;
  int last_accept;
  int cycle;
  int failures;
  int passes;
  int pilot_errors;
  int short_errors;
  int bin_errors;
  int sos_errors;
  int symbols_expected;
  int shorts_expected;
  int discards_expected;
  int pilot_errors_expected;
  int bin_errors_expected;
  logic [63:0] data_seed;

  // default pattern, period 8 and offset 2
  function automatic logic pilot_at(input int local_bin);
    return (local_bin % 8 == 2) || (local_bin % 8 == 3);
  endfunction

  function automatic logic [63:0] next_data();
    data_seed = data_seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return data_seed;
  endfunction

  // append one symbol and its expected output
  task automatic add_symbol(input int length);
    item_t item;
    for (int b = 0; b < length; b++) begin
      item.data = next_data();
      item.bin = 10'(b);
      item.pilot = pilot_at(b % 256);
      item.sos = b == 0;
      stimulus.push_back(item);
      expected.push_back(item);
    end
    symbols_expected++;
    if (length < 1024) begin
      shorts_expected++;
    end
  endtask

  // a symbol that no bin 0 closes stays inside
  task automatic add_open_symbol(input int length);
    item_t item;
    for (int b = 0; b < length; b++) begin
      item.data = next_data();
      item.bin = 10'(b);
      item.pilot = pilot_at(b % 256);
      item.sos = b == 0;
      stimulus.push_back(item);
    end
  endtask

  // wrong flags at the port, the output carries the counter and the pattern
  task automatic add_flagged_symbol(input int pilot_bin, input int index_bin);
    item_t item;
    for (int b = 0; b < 1024; b++) begin
      item.data = next_data();
      item.bin = 10'(b);
      item.pilot = pilot_at(b % 256);
      item.sos = b == 0;
      expected.push_back(item);
      if (b == pilot_bin) begin
        item.pilot = !item.pilot;
      end
      if (b == index_bin) begin
        item.bin = 10'(b + 7);
      end
      stimulus.push_back(item);
    end
    symbols_expected++;
  endtask

  task automatic add_discards(input int count);
    item_t item;
    for (int b = 0; b < count; b++) begin
      item.data = next_data();
      item.bin = 10'(b + 5);
      item.pilot = 1'b0;
      item.sos = 1'b0;
      stimulus.push_back(item);
    end
    discards_expected += count;
  endtask

  // input driver, changes on the falling edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      void'(stimulus.pop_front());
      accepted <= accepted + 1;
      if (first_accept < 0) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
    end else if (in_valid) begin
      stalls <= stalls + 1;
    end
  end

  always @(negedge clk) begin
    if (stimulus.size() != 0 && ((in_valid && !in_ready) || $urandom_range(99) < valid_percent)) begin
      in_valid <= 1'b1;
      in_data <= stimulus[0].data;
      in_bin <= stimulus[0].bin;
      in_pilot <= stimulus[0].pilot;
      in_sos <= stimulus[0].sos;
    end else begin
      in_valid <= 1'b0;
    end
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // in_ready and out_valid must be low while the datapath or any partition is held
  always @(posedge clk) begin
    if ((in_ready || out_valid) && (!dut.datapath_reset_n || dut.bist_busy != 4'd0)) begin
      ready_violations <= ready_violations + 1;
    end
  end

  // output monitor
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      returned <= returned + 1;
      if (first_return < 0) begin
        first_return <= cycle;
      end
      last_return <= cycle;
      if (expected.size() == 0) begin
        $error("unexpected output bin %0d", out_bin);
        mismatches <= mismatches + 1;
      end else begin
        if (out_data != expected[0].data || out_bin != expected[0].bin || out_pilot != expected[0].pilot || out_sos != expected[0].sos) begin
          if (mismatches < 5) begin
            $error("output %0d: bin %0d pilot %0d sos %0d data %h, expected bin %0d pilot %0d sos %0d data %h", returned,
                   out_bin, out_pilot, out_sos, out_data, expected[0].bin, expected[0].pilot, expected[0].sos, expected[0].data);
          end
          mismatches <= mismatches + 1;
        end
        void'(expected.pop_front());
      end
    end
  end

  // error events
  always @(posedge clk) begin
    pilot_errors <= pilot_errors + int'(dut.pilot_error);
    short_errors <= short_errors + int'(dut.short_error);
    bin_errors <= bin_errors + int'(dut.bin_error);
    sos_errors <= sos_errors + int'(dut.sos_error);
  end

  // axi master on the control clock edges
  task automatic ctrl_edge_ahead();
    @(negedge clk);
    while (!ctrl_phase) begin
      @(negedge clk);
    end
  endtask

  // a request set before an edge is taken there if the ready seen now is high
  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    ctrl_edge_ahead();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    while (!axi_arready) begin
      ctrl_edge_ahead();
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    ctrl_edge_ahead();
    while (!axi_rvalid) begin
      ctrl_edge_ahead();
    end
    value = axi_rdata;
    @(negedge clk);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    ctrl_edge_ahead();
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (!(axi_awready && axi_wready)) begin
      ctrl_edge_ahead();
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    ctrl_edge_ahead();
    while (!axi_bvalid) begin
      ctrl_edge_ahead();
    end
    @(negedge clk);
    axi_bready = 1'b0;
  endtask

  // core reset between runs, six cycles
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // one step of the test access port, levels held with the wsp_en pulse
  task automatic wsp_step(input logic select_wir, input logic capture, input logic shift, input logic update,
                          input logic serial_in);
    @(negedge clk);
    wsp_select_wir = select_wir;
    wsp_capture = capture;
    wsp_shift = shift;
    wsp_update = update;
    wsp_si = serial_in;
    wsp_en = 1'b1;
    @(negedge clk);
    wsp_en = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // instruction 2 (BIST), then a 1 into bit 0 of the BIST register
  task automatic start_bist();
    wsp_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    wsp_step(1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
    wsp_step(1'b1, 1'b0, 1'b1, 1'b0, 1'b1);
    wsp_step(1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
    wsp_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    wsp_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int b = 0; b < 61; b++) begin
      wsp_step(1'b0, 1'b0, 1'b1, 1'b0, b == 0);
    end
    wsp_step(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
  endtask

  // stop the input in mid-traffic, then reset the datapath by a core reset or a bist run
  task automatic interrupt(input logic use_bist, input int after_bins, output logic ok);
    int waited;
    ok = 1'b1;
    while (accepted < after_bins) begin
      @(negedge clk);
    end
    valid_percent = 0;
    while (in_valid) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    if (use_bist) begin
      start_bist();
      waited = 0;
      while (dut.bist_busy == 4'd0 && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (waited == 100) begin
        $display("bist did not start");
        ok = 1'b0;
      end
      while (dut.bist_busy != 4'd0) begin
        @(negedge clk);
      end
    end else begin
      core_reset();
    end
    repeat (4) @(negedge clk);
    if (!in_ready) begin
      $display("in_ready low after the datapath restarted");
      ok = 1'b0;
    end
    stimulus.delete();
    expected.delete();
    symbols_expected = 0;
    shorts_expected = 0;
    discards_expected = 0;
    short_errors = 0;
    sos_errors = 0;
  endtask

  task automatic start_run(input int valid_chance, input int ready_chance);
    stimulus.delete();
    expected.delete();
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    accepted = 0;
    returned = 0;
    mismatches = 0;
    stalls = 0;
    first_accept = -1;
    first_return = -1;
    ready_violations = 0;
    pilot_errors = 0;
    short_errors = 0;
    bin_errors = 0;
    sos_errors = 0;
    symbols_expected = 0;
    shorts_expected = 0;
    discards_expected = 0;
    pilot_errors_expected = 0;
    bin_errors_expected = 0;
  endtask

  // wait until every expected bin has left, then for the pipeline to empty
  task automatic finish_run(input string name, input int limit, output logic ok);
    int waited;
    logic [31:0] status;
    logic [31:0] symbols;
    waited = 0;
    while ((stimulus.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    axi_read(ADDR_SYMBOLS, symbols);
    axi_read(ADDR_STATUS, status);
    axi_write(ADDR_STATUS, 32'hF);
    ok = 1'b1;
    if (stimulus.size() != 0 || expected.size() != 0) begin
      $display("%s: %0d bins not sent, %0d not returned after %0d cycles", name, stimulus.size(), expected.size(), limit);
      ok = 1'b0;
    end
    if (mismatches != 0) begin
      $display("%s: %0d output mismatches", name, mismatches);
      ok = 1'b0;
    end
    if (symbols != 32'(symbols_expected)) begin
      $display("%s: SYMBOLS reads %0d, expected %0d", name, symbols, symbols_expected);
      ok = 1'b0;
    end
    if (short_errors != shorts_expected || sos_errors != discards_expected) begin
      $display("%s: %0d short and %0d sos error events, expected %0d and %0d", name, short_errors, sos_errors,
               shorts_expected, discards_expected);
      ok = 1'b0;
    end
    if (status[1] != (shorts_expected != 0) || status[3] != (discards_expected != 0)) begin
      $display("%s: STATUS reads %h", name, status);
      ok = 1'b0;
    end
    if (ready_violations != 0) begin
      $display("%s: in_ready or out_valid high in %0d cycles of reset or bist", name, ready_violations);
      ok = 1'b0;
    end
    if (pilot_errors != pilot_errors_expected || bin_errors != bin_errors_expected) begin
      $display("%s: %0d pilot and %0d bin error events, expected %0d and %0d", name, pilot_errors, bin_errors,
               pilot_errors_expected, bin_errors_expected);
      ok = 1'b0;
    end
    if (status[0] != (pilot_errors_expected != 0) || status[2] != (bin_errors_expected != 0)) begin
      $display("%s: STATUS reads %h", name, status);
      ok = 1'b0;
    end
    if (dut.u_part0.errors + dut.u_part1.errors + dut.u_part2.errors + dut.u_part3.errors != 0) begin
      $display("%s: partition port rules broken", name);
      ok = 1'b0;
    end
    $display("%s: %0d accepted, %0d returned, %0d stall cycles, STATUS %h, SYMBOLS %0d", name, accepted, returned, stalls,
             status, symbols);
  endtask

  task automatic report(input string name, input logic ok);
    if (ok) begin
      passes++;
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s", name);
    end
  endtask

  logic ok;
  logic span_ok;
  int   span;

  initial begin
    data_seed = 64'd1;
    cycle = 0;
    passes = 0;
    failures = 0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = 12'd0;
    axi_araddr = 12'd0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    wsp_en = 1'b0;
    wsp_select_wir = 1'b0;
    wsp_capture = 1'b0;
    wsp_shift = 1'b0;
    wsp_update = 1'b0;
    wsp_si = 1'b0;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wsp_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    ctrl_rst_n = 1'b1;
    wsp_rst_n = 1'b1;
    core_reset();

    // full rate, 20 symbols, one bin per cycle
    start_run(100, 100);
    for (int s = 0; s < 20; s++) begin
      add_symbol(1024);
    end
    finish_run("full_rate", 30000, ok);
    span = last_accept - first_accept + 1;
    if (span != 20 * 1024) begin
      $display("full_rate: 20480 bins took %0d cycles at the input", span);
      ok = 1'b0;
    end
    span = last_return - first_return + 1;
    if (span != 20 * 1024) begin
      $display("full_rate: 20480 bins took %0d cycles at the output", span);
      ok = 1'b0;
    end
    $display("full_rate: %0d cycles from the first input to the first output", first_return - first_accept);
    report("full_rate", ok);

    // random valid and ready
    core_reset();
    start_run(70, 60);
    for (int s = 0; s < 8; s++) begin
      add_symbol(1024);
    end
    finish_run("random_handshake", 60000, ok);
    report("random_handshake", ok);

    // short symbols, closed by the next bin 0
    core_reset();
    start_run(90, 80);
    add_symbol(1024);
    add_symbol(300);
    add_symbol(1);
    add_symbol(700);
    add_symbol(256);
    add_symbol(2);
    add_symbol(768);
    add_symbol(1024);
    add_symbol(513);
    add_symbol(1024);
    finish_run("short_symbol", 60000, ok);
    report("short_symbol", ok);

    // bins before the first bin 0 and after a full symbol are dropped
    core_reset();
    start_run(100, 100);
    add_discards(37);
    add_symbol(1024);
    add_discards(5);
    add_symbol(1024);
    finish_run("discard_before_sos", 30000, ok);
    report("discard_before_sos", ok);

    // a short symbol drains once the next bin 0 arrives, with the input stopped after it
    core_reset();
    start_run(100, 100);
    add_symbol(1024);
    add_symbol(500);
    add_open_symbol(1);
    finish_run("paused_input_drains", 20000, ok);
    report("paused_input_drains", ok);

    // wrong pilot flag and wrong bin index
    core_reset();
    start_run(100, 100);
    add_symbol(1024);
    add_flagged_symbol(10, 700);
    add_symbol(1024);
    pilot_errors_expected = 1;
    bin_errors_expected = 1;
    finish_run("flag_errors", 20000, ok);
    report("flag_errors", ok);

    // core reset in mid-traffic
    core_reset();
    start_run(100, 70);
    for (int s = 0; s < 6; s++) begin
      add_symbol(1024);
    end
    interrupt(1'b0, 2500, ok);
    valid_percent = 100;
    for (int s = 0; s < 3; s++) begin
      add_symbol(1024);
    end
    finish_run("core_reset_mid_traffic", 20000, span_ok);
    report("core_reset_mid_traffic", ok & span_ok);

    // bist run in mid-traffic
    core_reset();
    start_run(100, 70);
    for (int s = 0; s < 6; s++) begin
      add_symbol(1024);
    end
    interrupt(1'b1, 2500, ok);
    valid_percent = 100;
    for (int s = 0; s < 3; s++) begin
      add_symbol(1024);
    end
    finish_run("bist_mid_traffic", 20000, span_ok);
    report("bist_mid_traffic", ok & span_ok);

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "FAIL xpic_top_tb: %0d runs failed", failures);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "xpic_top_tb timed out");
  end

endmodule
