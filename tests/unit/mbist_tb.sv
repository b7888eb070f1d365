`timescale 1ns / 1ps

module mbist_tb;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic        wsp_rst_n;
  logic        start;
  logic        busy;
  logic        done;
  logic        fail;
  logic [2:0]  fail_mem;
  logic [8:0]  fail_addr;
  logic        func_hold;
  logic [4:0]  sram_bist_en;
  logic [4:0]  sram_bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [47:0] dout_hest0;
  logic [47:0] dout_hest1;
  logic [47:0] dout_wt0;
  logic [47:0] dout_wt1;
  logic [63:0] dout_rxbuf;
  logic [47:0] dout_wt1_seen;
  logic [63:0] dout_rxbuf_seen;

  mbist dut (
    .clk(clk),
    .wsp_rst_n(wsp_rst_n),
    .start(start),
    .busy(busy),
    .done(done),
    .fail(fail),
    .fail_mem(fail_mem),
    .fail_addr(fail_addr),
    .func_hold(func_hold),
    .sram_bist_en(sram_bist_en),
    .sram_bist_men(sram_bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_hest0(dout_hest0),
    .dout_hest1(dout_hest1),
    .dout_wt0(dout_wt0),
    .dout_wt1(dout_wt1_seen),
    .dout_rxbuf(dout_rxbuf_seen)
  );

  // functional traffic, stopped by func_hold as in the partition
  logic [4:0]  traffic_men;
  logic [4:0]  func_men;
  logic        func_wen;
  logic [8:0]  func_addr;
  logic [63:0] func_din;

  always_ff @(posedge clk) begin
    traffic_men <= 5'($urandom);
    func_wen <= 1'($urandom);
    func_addr <= 9'($urandom);
    func_din <= {$urandom, $urandom};
  end

  assign func_men = func_hold ? 5'b00000 : traffic_men;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_hest0 (
    .A_CLK(clk), .A_MEN(func_men[0]), .A_WEN(func_wen), .A_REN(!func_wen),
    .A_ADDR(func_addr[7:0]), .A_DIN(func_din[47:0]), .A_DLY(1'b1), .A_DOUT(dout_hest0),
    .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(sram_bist_en[0]),
    .A_BIST_MEN(sram_bist_men[0]), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr[7:0]), .A_BIST_DIN(bist_din[47:0]), .A_BIST_BM({48{1'b1}})
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_hest1 (
    .A_CLK(clk), .A_MEN(func_men[1]), .A_WEN(func_wen), .A_REN(!func_wen),
    .A_ADDR(func_addr[7:0]), .A_DIN(func_din[47:0]), .A_DLY(1'b1), .A_DOUT(dout_hest1),
    .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(sram_bist_en[1]),
    .A_BIST_MEN(sram_bist_men[1]), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr[7:0]), .A_BIST_DIN(bist_din[47:0]), .A_BIST_BM({48{1'b1}})
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_wt0 (
    .A_CLK(clk), .A_MEN(func_men[2]), .A_WEN(func_wen), .A_REN(!func_wen),
    .A_ADDR(func_addr[7:0]), .A_DIN(func_din[47:0]), .A_DLY(1'b1), .A_DOUT(dout_wt0),
    .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(sram_bist_en[2]),
    .A_BIST_MEN(sram_bist_men[2]), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr[7:0]), .A_BIST_DIN(bist_din[47:0]), .A_BIST_BM({48{1'b1}})
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_wt1 (
    .A_CLK(clk), .A_MEN(func_men[3]), .A_WEN(func_wen), .A_REN(!func_wen),
    .A_ADDR(func_addr[7:0]), .A_DIN(func_din[47:0]), .A_DLY(1'b1), .A_DOUT(dout_wt1),
    .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(sram_bist_en[3]),
    .A_BIST_MEN(sram_bist_men[3]), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr[7:0]), .A_BIST_DIN(bist_din[47:0]), .A_BIST_BM({48{1'b1}})
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_rxbuf (
    .A_CLK(clk), .A_MEN(func_men[4]), .A_WEN(func_wen), .A_REN(!func_wen),
    .A_ADDR(func_addr), .A_DIN(func_din), .A_DLY(1'b1), .A_DOUT(dout_rxbuf),
    .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(sram_bist_en[4]),
    .A_BIST_MEN(sram_bist_men[4]), .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM({64{1'b1}})
  );

  // injected faults: wt1 word 37 bit 5 stuck at 1, rxbuf word 300 bit 60 stuck at 0
  logic       fault_wt1;
  logic       fault_rxbuf;
  logic [8:0] wt1_read_address;
  logic [8:0] rxbuf_read_address;

  always_ff @(posedge clk) begin
    if (sram_bist_en[3] && sram_bist_men[3] && bist_ren) begin
      wt1_read_address <= bist_addr;
    end
    if (sram_bist_en[4] && sram_bist_men[4] && bist_ren) begin
      rxbuf_read_address <= bist_addr;
    end
  end

  assign dout_wt1_seen = (fault_wt1 && wt1_read_address == 9'd37) ? (dout_wt1 | 48'h20) : dout_wt1;
  assign dout_rxbuf_seen = (fault_rxbuf && rxbuf_read_address == 9'd300) ? (dout_rxbuf & ~(64'd1 << 60)) : dout_rxbuf;

  // cycle monitor, sampled in the middle of each cycle
  int cycle = 0;
  int errors = 0;
  int hold_rise;
  int hold_fall;
  int en_rise;
  int en_fall;
  int first_access;
  int last_access;
  int access_count [5];
  logic       hold_previous = 1'b0;
  logic [4:0] en_previous = 5'b00000;
  logic [4:0] men_previous = 5'b00000;
  logic [4:0] func_men_previous = 5'b00000;

  task automatic clear_trace();
    hold_rise = -1;
    hold_fall = -1;
    en_rise = -1;
    en_fall = -1;
    first_access = -1;
    last_access = -1;
    for (int m = 0; m < 5; m++) begin
      access_count[m] = 0;
    end
  endtask

  task automatic error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // inputs change just after a rising edge, the monitor samples at the falling edge
  always @(posedge clk) begin
    cycle++;
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  always @(negedge clk) begin
    if (sram_bist_en != 5'b00000 && sram_bist_en != 5'b11111) error("bist enables differ");
    if ($countones(sram_bist_men) > 1) error("more than one SRAM in BIST access");
    if (sram_bist_men != 5'b00000 && !(func_hold && sram_bist_en == 5'b11111)) error("BIST access outside the hold");
    if (sram_bist_men != 5'b00000 && !(bist_wen ^ bist_ren)) error("BIST access is neither read nor write");
    if (sram_bist_en != en_previous) begin
      if (sram_bist_men != 5'b00000 || men_previous != 5'b00000) error("BIST access next to an enable change");
      if (func_men != 5'b00000 || func_men_previous != 5'b00000) error("functional access next to an enable change");
    end
    if (func_hold != hold_previous) begin
      if (sram_bist_en != 5'b00000 || en_previous != 5'b00000) error("enable high next to a hold change");
    end

    if (func_hold && !hold_previous) hold_rise = cycle;
    if (!func_hold && hold_previous) hold_fall = cycle;
    if (sram_bist_en[0] && !en_previous[0]) en_rise = cycle;
    if (!sram_bist_en[0] && en_previous[0]) en_fall = cycle;
    if (sram_bist_men != 5'b00000) begin
      if (first_access < 0) first_access = cycle;
      last_access = cycle;
      for (int m = 0; m < 5; m++) begin
        if (sram_bist_men[m]) access_count[m]++;
      end
    end
    if (busy != func_hold) error("busy differs from func_hold");

    hold_previous = func_hold;
    en_previous = sram_bist_en;
    men_previous = sram_bist_men;
    func_men_previous = func_men;
  end

  task automatic pulse_start();
    step();
    start = 1'b1;
    step();
    start = 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int count = 0;
    while (busy && count < limit) begin
      step();
      count++;
    end
    @(negedge clk);
    #1;
    if (busy) error("run did not end");
  endtask

  // full run, checked cycle by cycle at both handovers
  task automatic run(string name, logic expect_fail, logic [2:0] expect_mem, logic [8:0] expect_addr);
    int start_cycle;
    clear_trace();
    pulse_start();
    start_cycle = cycle - 1;
    step();
    step();
    if (!busy) error({name, ": busy not raised"});
    wait_idle(20000);
    if (hold_rise != start_cycle + 2) error($sformatf("%s: hold rose %0d cycles after start", name, hold_rise - start_cycle));
    if (en_rise != hold_rise + 2) error($sformatf("%s: enable rose %0d cycles after the hold", name, en_rise - hold_rise));
    if (first_access != hold_rise + 4) error($sformatf("%s: first access %0d cycles after the hold", name, first_access - hold_rise));
    if (expect_fail) begin
      if (en_fall != last_access + 2 && en_fall != last_access + 3) error($sformatf("%s: enable fell %0d cycles after the last access", name, en_fall - last_access));
    end else begin
      if (en_fall != last_access + 2) error($sformatf("%s: enable fell %0d cycles after the last access", name, en_fall - last_access));
      for (int m = 0; m < 4; m++) begin
        if (access_count[m] != 2560) error($sformatf("%s: %0d accesses to memory %0d", name, access_count[m], m));
      end
      if (access_count[4] != 5120) error($sformatf("%s: %0d accesses to rxbuf", name, access_count[4]));
    end
    if (hold_fall != en_fall + 2) error($sformatf("%s: hold fell %0d cycles after the enable", name, hold_fall - en_fall));
    if (!done) error({name, ": done not set"});
    if (fail != expect_fail) error({name, ": wrong fail flag"});
    if (expect_fail && (fail_mem != expect_mem || fail_addr != expect_addr)) begin
      error($sformatf("%s: failure recorded at memory %0d address %0d", name, fail_mem, fail_addr));
    end
    $display("%s: done %0d fail %0d memory %0d address %0d, %0d cycles busy", name, done, fail, fail_mem, fail_addr, hold_fall - hold_rise);
  endtask

  // wsp reset a given number of cycles after the start pulse
  task automatic abort(int offset);
    int start_cycle;
    int reset_cycle;
    clear_trace();
    step();
    start = 1'b1;
    start_cycle = cycle;
    reset_cycle = cycle;
    if (offset == 0) begin
      wsp_rst_n = 1'b0;
    end
    step();
    start = 1'b0;
    while (cycle < start_cycle + offset) begin
      step();
    end
    if (offset > 0) begin
      wsp_rst_n = 1'b0;
      reset_cycle = cycle;
    end
    repeat (2) step();
    wsp_rst_n = 1'b1;
    wait_idle(20);
    if (offset == 0) begin
      if (hold_rise >= 0) error("abort 0: start accepted in reset");
    end else if (en_rise >= 0 && en_rise <= reset_cycle + 1) begin
      if (en_fall != reset_cycle + 3) error($sformatf("abort %0d: enable fell %0d cycles after the reset", offset, en_fall - reset_cycle));
      if (hold_fall != reset_cycle + 5) error($sformatf("abort %0d: hold fell %0d cycles after the reset", offset, hold_fall - reset_cycle));
      if (last_access > reset_cycle) error($sformatf("abort %0d: access after the reset", offset));
    end else begin
      if (en_rise >= 0 || en_fall >= 0) error($sformatf("abort %0d: enable raised", offset));
      if (hold_fall != reset_cycle + 3) error($sformatf("abort %0d: hold fell %0d cycles after the reset", offset, hold_fall - reset_cycle));
    end
    if (done || fail || busy) error($sformatf("abort %0d: result flags set", offset));
    $display("abort %0d: hold %0d..%0d, enable %0d..%0d, last access %0d, reset in cycle %0d", offset,
             hold_rise - start_cycle, hold_fall - start_cycle, en_rise - start_cycle, en_fall - start_cycle,
             last_access - start_cycle, reset_cycle - start_cycle);
    repeat (3) step();
  endtask

  initial begin
    wsp_rst_n = 1'b0;
    start = 1'b0;
    fault_wt1 = 1'b0;
    fault_rxbuf = 1'b0;
    // one reset cycle from an unknown start, then the exit steps
    step();
    wsp_rst_n = 1'b1;
    repeat (5) step();
    if (busy !== 1'b0 || done !== 1'b0 || fail !== 1'b0 || func_hold !== 1'b0 || sram_bist_en !== 5'b00000 || sram_bist_men !== 5'b00000
        || bist_wen !== 1'b0 || bist_ren !== 1'b0 || ^{fail_mem, fail_addr, bist_addr, bist_din} === 1'bx) begin
      error("outputs not idle after reset");
    end
    repeat (4) step();

    run("pass", 1'b0, 3'd0, 9'd0);

    fault_wt1 = 1'b1;
    run("wt1 stuck at 1", 1'b1, 3'd3, 9'd37);
    fault_wt1 = 1'b0;

    fault_rxbuf = 1'b1;
    run("rxbuf stuck at 0", 1'b1, 3'd4, 9'd300);
    fault_rxbuf = 1'b0;

    // start during a run is ignored
    clear_trace();
    pulse_start();
    repeat (100) step();
    pulse_start();
    wait_idle(20000);
    if (!done || fail || access_count[4] != 5120) error("second start disturbed the run");

    // abort in every handover cycle and in each memory
    for (int offset = 0; offset < 10; offset++) begin
      abort(offset);
    end
    abort(3000);
    abort(9000);
    abort(14000);

    run("pass after abort", 1'b0, 3'd0, 9'd0);

    if (errors == 0) begin
      $display("PASS mbist_tb");
    end else begin
      $fatal(1, "FAIL mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
