`timescale 1ns / 1ps

module wsp_wrapper_tb;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic        wsp_rst_n;
  logic        wsp_en;
  logic        wsp_select_wir;
  logic        wsp_capture;
  logic        wsp_shift;
  logic        wsp_update;
  logic        wsp_si;
  logic        wsp_so;
  logic        bist_start;
  logic [3:0]  bist_busy;
  logic [3:0]  bist_done;
  logic [3:0]  bist_fail;
  logic [11:0] bist_fail_mem;
  logic [35:0] bist_fail_addr;

  wsp_wrapper dut (
    .clk(clk),
    .wsp_rst_n(wsp_rst_n),
    .wsp_en(wsp_en),
    .wsp_select_wir(wsp_select_wir),
    .wsp_capture(wsp_capture),
    .wsp_shift(wsp_shift),
    .wsp_update(wsp_update),
    .wsp_si(wsp_si),
    .wsp_so(wsp_so),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mem(bist_fail_mem),
    .bist_fail_addr(bist_fail_addr)
  );

  int errors = 0;
  int start_pulses = 0;
  int start_length = 0;

  task automatic error(string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  always @(posedge clk) begin
    if (bist_start) begin
      start_length++;
    end else if (start_length > 0) begin
      start_pulses++;
      if (start_length != 1) error($sformatf("start pulse %0d cycles long", start_length));
      start_length = 0;
    end
  end

  task automatic step_clk();
    @(posedge clk);
    #1;
  endtask

  // one bridge step: wsp_en for one cycle, then two quiet cycles
  localparam int STEP_SPACING = 3;

  task automatic wsp_step(logic select_wir, logic capture, logic shift, logic update, logic si);
    wsp_select_wir = select_wir;
    wsp_capture = capture;
    wsp_shift = shift;
    wsp_update = update;
    wsp_si = si;
    wsp_en = 1'b1;
    step_clk();
    wsp_en = 1'b0;
    repeat (STEP_SPACING - 1) step_clk();
  endtask

  // capture, then shift length bits in while reading the bits out, then update
  task automatic scan(logic select_wir, int length, logic [63:0] data_in, output logic [63:0] data_out, input logic do_update = 1'b1);
    data_out = '0;
    wsp_step(select_wir, 1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      data_out[i] = wsp_so;
      wsp_step(select_wir, 1'b0, 1'b1, 1'b0, data_in[i]);
    end
    if (do_update) begin
      wsp_step(select_wir, 1'b0, 1'b0, 1'b1, 1'b0);
    end
  endtask

  logic [63:0] result;
  logic [60:0] expected_status;
  int pulses_before;

  initial begin
    wsp_rst_n = 1'b0;
    wsp_en = 1'b0;
    wsp_select_wir = 1'b0;
    wsp_capture = 1'b0;
    wsp_shift = 1'b0;
    wsp_update = 1'b0;
    wsp_si = 1'b0;
    bist_busy = 4'b0000;
    bist_done = 4'b0000;
    bist_fail = 4'b0000;
    bist_fail_mem = 12'd0;
    bist_fail_addr = 36'd0;
    repeat (3) step_clk();
    wsp_rst_n = 1'b1;
    step_clk();

    // bypass after reset: one bit of delay, captures 0
    scan(1'b0, 8, 64'hB5, result, 1'b0);
    if (result[7:0] != 8'h6A) error($sformatf("bypass returned 0x%02x", result[7:0]));

    // instruction register captures the current instruction
    scan(1'b1, 3, 64'd1, result);
    if (result[2:0] != 3'd0) error("instruction after reset is not BYPASS");
    scan(1'b1, 3, 64'd1, result);
    if (result[2:0] != 3'd1) error("instruction not IDCODE after update");

    // identification
    scan(1'b0, 32, 64'd0, result);
    if (result[31:0] != 32'h1D5A_0C01) error($sformatf("IDCODE read 0x%08x", result[31:0]));
    scan(1'b0, 32, 64'd0, result);
    if (result[31:0] != 32'h1D5A_0C01) error("IDCODE not captured again");

    // steps without wsp_en do nothing
    wsp_select_wir = 1'b1;
    wsp_capture = 1'b1;
    wsp_shift = 1'b1;
    wsp_update = 1'b1;
    wsp_si = 1'b1;
    repeat (20) step_clk();
    scan(1'b1, 3, 64'd2, result);
    if (result[2:0] != 3'd1) error("instruction changed without wsp_en");

    // BIST status capture
    bist_busy = 4'b0101;
    bist_done = 4'b1010;
    bist_fail = 4'b1001;
    bist_fail_mem = {3'd4, 3'd1, 3'd2, 3'd3};
    bist_fail_addr = {9'd511, 9'd0, 9'd256, 9'd37};
    expected_status[0] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      expected_status[15*k+1] = bist_busy[k];
      expected_status[15*k+2] = bist_done[k];
      expected_status[15*k+3] = bist_fail[k];
      expected_status[15*k+4 +: 3] = bist_fail_mem[3*k +: 3];
      expected_status[15*k+7 +: 9] = bist_fail_addr[9*k +: 9];
    end
    pulses_before = start_pulses;
    scan(1'b0, 61, 64'd0, result);
    if (result[60:0] != expected_status) error($sformatf("BIST capture 0x%016x, expected 0x%016x", result[60:0], expected_status));
    if (start_pulses != pulses_before) error("start without bit 0");

    // update with bit 0 set starts every partition once
    scan(1'b0, 61, 64'd1, result);
    repeat (4) step_clk();
    if (start_pulses != pulses_before + 1) error($sformatf("%0d start pulses", start_pulses - pulses_before));

    // capture and shift alone do not start
    pulses_before = start_pulses;
    scan(1'b0, 61, 64'd1, result, 1'b0);
    repeat (4) step_clk();
    if (start_pulses != pulses_before) error("start without update");

    // reset in the middle of a scan returns to BYPASS without a start
    wsp_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    wsp_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b1);
    wsp_rst_n = 1'b0;
    wsp_en = 1'b1;
    wsp_update = 1'b1;
    wsp_capture = 1'b0;
    wsp_shift = 1'b0;
    step_clk();
    wsp_en = 1'b0;
    wsp_rst_n = 1'b1;
    repeat (4) step_clk();
    if (start_pulses != pulses_before) error("start during reset");
    scan(1'b1, 3, 64'd0, result, 1'b0);
    if (result[2:0] != 3'd0) error("instruction not reset to BYPASS");

    // access in the first cycle after reset
    wsp_rst_n = 1'b0;
    step_clk();
    wsp_rst_n = 1'b1;
    scan(1'b1, 3, 64'd1, result);
    scan(1'b0, 32, 64'd0, result);
    if (result[31:0] != 32'h1D5A_0C01) error("IDCODE after reset");

    if (errors == 0) begin
      $display("PASS wsp_wrapper_tb");
    end else begin
      $fatal(1, "FAIL wsp_wrapper_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
