`timescale 1ns / 1ps

module mbist_check_tb;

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

  // Reads return zeros, so every run fails at its first read of ones and takes its exit steps early.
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
    .dout_hest0(48'd0),
    .dout_hest1(48'd0),
    .dout_wt0(48'd0),
    .dout_wt1(48'd0),
    .dout_rxbuf(64'd0)
  );

  localparam logic [3:0] STATE_ENABLE = 4'd3;
  localparam logic [3:0] STATE_MARCH = 4'd5;
  localparam logic [3:0] STATE_ENABLE_OFF = 4'd7;

  string test;
  int    lead;

  // inputs change a quarter period after the rising edge
  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic pulse_start();
    start = 1'b1;
    step();
    start = 1'b0;
  endtask

  task automatic wait_state(input logic [3:0] state);
    int count = 0;
    while (dut.state != state) begin
      step();
      count++;
      if (count > 2000) $fatal(1, "state %0d not reached", state);
    end
  endtask

  task automatic wait_idle();
    int count = 0;
    while (busy) begin
      step();
      count++;
      if (count > 2000) $fatal(1, "run did not end");
    end
    repeat (3) step();
  endtask

  task automatic run();
    pulse_start();
    wait_idle();
  endtask

  // a wsp reset a given number of cycles after the start
  task automatic abort(input int offset, input int length);
    pulse_start();
    repeat (offset) step();
    wsp_rst_n = 1'b0;
    repeat (length) step();
    wsp_rst_n = 1'b1;
    wait_idle();
  endtask

  // Injected faults: with the state at STATE_ENABLE or STATE_ENABLE_OFF the enable changes at the
  // next edge, so that cycle is the one before the change and the cycle after it follows.
  task automatic inject_access(input logic [3:0] state, input bit after);
    wait_state(state);
    if (after) begin
      step();
    end
    force dut.sram_bist_men = 5'b00001;
    step();
    force dut.sram_bist_men = 5'b00000;
    step();
    release dut.sram_bist_men;
  endtask

  task automatic inject_release(input logic [3:0] state);
    wait_state(state);
    step();
    force dut.func_hold = 1'b0;
    step();
    release dut.func_hold;
  endtask

  initial begin
    test = "random_start";
    void'($value$plusargs("test=%s", test));
    lead = 20;
    void'($value$plusargs("lead=%d", lead));
    $display("test %s, %0d cycles before the first reset", test, lead);

    // before the first reset, any start pattern goes unjudged
    wsp_rst_n = 1'b1;
    repeat (lead) begin
      start = 1'($urandom);
      step();
    end
    start = 1'b0;
    wsp_rst_n = 1'b0;
    step();
    wsp_rst_n = 1'b1;
    wait_idle();

    case (test)
      "random_start": begin
        run();
        for (int offset = 0; offset < 10; offset++) begin
          abort(offset, 1);
        end
        abort(400, 3);
        run();
      end
      "access_before": begin
        pulse_start();
        inject_access(STATE_ENABLE, 1'b0);
      end
      "access_after": begin
        pulse_start();
        inject_access(STATE_ENABLE, 1'b1);
      end
      "release_after": begin
        pulse_start();
        inject_release(STATE_ENABLE);
      end
      "access_in_reset": begin
        pulse_start();
        wait_state(STATE_MARCH);
        wsp_rst_n = 1'b0;
        inject_access(STATE_ENABLE_OFF, 1'b1);
        wsp_rst_n = 1'b1;
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    wait_idle();

    $display("PASS mbist_check_tb");
    $finish;
  end

endmodule
