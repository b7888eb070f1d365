`timescale 1ns / 1ps

module sram_check_tb;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic        bist_rst_n;
  logic [1:0]  men;
  logic        wen;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [1:0]  bist_en;
  logic [1:0]  bist_men;
  logic        bist_wen;
  logic [47:0] hest_dout;
  logic [63:0] rxbuf_dout;

  sram_256x48 u_hest (
    .clk(clk),
    .bist_rst_n(bist_rst_n),
    .men(men[0]),
    .wen(wen),
    .ren(!wen),
    .addr(addr[7:0]),
    .din(din[47:0]),
    .dout(hest_dout),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(!bist_wen),
    .bist_addr(addr[7:0]),
    .bist_din(din[47:0])
  );

  sram_512x64 u_rxbuf (
    .clk(clk),
    .bist_rst_n(bist_rst_n),
    .men(men[1]),
    .wen(wen),
    .ren(!wen),
    .addr(addr),
    .din(din),
    .dout(rxbuf_dout),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(!bist_wen),
    .bist_addr(addr),
    .bist_din(din)
  );

  string test;
  string memory_name;
  int    memory;
  int    lead;

  // inputs change a quarter period after the rising edge
  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic random_inputs();
    men = 2'($urandom);
    wen = 1'($urandom);
    addr = 9'($urandom);
    din = {$urandom, $urandom};
    bist_en = 2'($urandom);
    bist_men = 2'($urandom);
    bist_wen = 1'($urandom);
  endtask

  task automatic quiet();
    men = 2'b00;
    bist_men = 2'b00;
  endtask

  // functional accesses with bist_en steady
  task automatic traffic(input int cycles);
    repeat (cycles) begin
      men = 2'($urandom);
      wen = 1'($urandom);
      addr = 9'($urandom);
      din = {$urandom, $urandom};
      step();
    end
    quiet();
  endtask

  // the partition's handover, two idle cycles on each side of every bist_en change
  task automatic handover(input int march_cycles);
    quiet();
    repeat (2) step();
    bist_en = 2'b11;
    repeat (2) step();
    repeat (march_cycles) begin
      bist_men = 2'b11;
      bist_wen = 1'($urandom);
      addr = 9'($urandom);
      step();
    end
    quiet();
    step();
    bist_en = 2'b00;
    repeat (2) step();
  endtask

  // one access in the cycle before or after bist_en rises, on the chosen memory only
  task automatic violation(input bit after);
    quiet();
    repeat (2) step();
    if (!after) begin
      men[memory] = 1'b1;
      step();
      men[memory] = 1'b0;
    end
    bist_en = 2'b11;
    if (after) begin
      bist_men[memory] = 1'b1;
    end
    step();
    quiet();
    repeat (2) step();
  endtask

  initial begin
    test = "random_start";
    void'($value$plusargs("test=%s", test));
    memory_name = "hest";
    void'($value$plusargs("memory=%s", memory_name));
    memory = (memory_name == "rxbuf") ? 1 : 0;
    lead = 20;
    void'($value$plusargs("lead=%d", lead));
    $display("test %s, memory %s, %0d cycles before the first reset", test, memory_name, lead);

    // Any access pattern goes unjudged before and during a one-cycle first reset and in the cycle
    // after it, where the engine takes that reset a register later.
    bist_rst_n = 1'b1;
    repeat (lead) begin
      random_inputs();
      step();
    end
    bist_rst_n = 1'b0;
    random_inputs();
    step();
    bist_rst_n = 1'b1;
    random_inputs();
    step();
    quiet();
    bist_en = 2'b00;
    step();

    traffic(20);
    case (test)
      "random_start": begin
        handover(40);
        traffic(20);
        bist_rst_n = 1'b0;
        handover(10);
        bist_rst_n = 1'b1;
        traffic(20);
      end
      "access_before": violation(1'b0);
      "access_after": violation(1'b1);
      "access_in_reset": begin
        handover(10);
        bist_rst_n = 1'b0;
        violation(1'b1);
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    traffic(10);

    $display("PASS sram_check_tb");
    $finish;
  end

endmodule
