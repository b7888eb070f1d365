`timescale 1ns / 1ps

module equalizer_check_tb;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic            rst_n;
  logic            out_req;
  logic            out_done;
  logic            write_busy;
  logic            read_enable;
  logic [8:0]      read_addr;
  logic            wt_read;
  logic [7:0]      wt_read_addr;
  logic            in_free;
  logic            wt_valid;
  logic            cpe_valid;
  logic            cpe_half;
  logic [15:0]     cpe_cos;
  logic [15:0]     cpe_sin;
  logic [1:0][3:0] half_out_shift;
  logic [63:0]     rx_word;
  logic [47:0]     wt0_word;
  logic [47:0]     wt1_word;
  logic            out_valid;
  logic [63:0]     out_data;

  equalizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .out_req(out_req),
    .out_done(out_done),
    .write_busy(write_busy),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .wt_read(wt_read),
    .wt_read_addr(wt_read_addr),
    .in_free(in_free),
    .wt_valid(wt_valid),
    .cpe_valid(cpe_valid),
    .cpe_half(cpe_half),
    .cpe_cos(cpe_cos),
    .cpe_sin(cpe_sin),
    .half_out_shift(half_out_shift),
    .rx_word(rx_word),
    .wt0_word(wt0_word),
    .wt1_word(wt1_word),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  string test;
  int    lead;

  // inputs change a quarter period after the rising edge
  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic random_data();
    wt_valid = 1'($urandom);
    cpe_valid = ($urandom_range(15) == 0);
    cpe_half = 1'($urandom);
    cpe_cos = 16'($urandom);
    cpe_sin = 16'($urandom);
    half_out_shift = 8'($urandom);
    rx_word = {$urandom, $urandom};
    wt0_word = 48'({$urandom, $urandom});
    wt1_word = 48'({$urandom, $urandom});
  endtask

  task automatic random_inputs();
    random_data();
    out_req = 1'($urandom);
    out_done = 1'($urandom);
    write_busy = 1'($urandom);
  endtask

  // grants as the spine makes them, never beside a bin for this partition
  task automatic traffic(input int cycles);
    repeat (cycles) begin
      random_data();
      write_busy = 1'($urandom);
      out_req = !write_busy && 1'($urandom);
      out_done = ($urandom_range(31) == 0);
      step();
    end
    out_req = 1'b0;
    out_done = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      random_inputs();
      step();
    end
    out_req = 1'b0;
    out_done = 1'b0;
    write_busy = 1'b0;
    rst_n = 1'b1;
  endtask

  // a grant in the same cycle as a bin write, with the part's end
  task automatic grant_with_write(input bit done);
    write_busy = 1'b1;
    out_req = 1'b1;
    out_done = done;
    step();
    write_busy = 1'b0;
    out_req = 1'b0;
    out_done = 1'b0;
  endtask

  initial begin
    test = "random_start";
    void'($value$plusargs("test=%s", test));
    lead = 20;
    void'($value$plusargs("lead=%d", lead));
    $display("test %s, %0d cycles before the first reset", test, lead);

    // before the first reset, any grant pattern goes unjudged
    rst_n = 1'b1;
    repeat (lead) begin
      random_inputs();
      step();
    end
    core_reset(1);

    traffic(100);
    case (test)
      "random_start": begin
        core_reset(3);
        traffic(100);
        core_reset(1);
        traffic(100);
      end
      "grant_with_write": grant_with_write(1'b0);
      "grant_before_release": begin
        grant_with_write(1'b1);
        out_req = 1'b1;
        step();
        out_req = 1'b0;
      end
      "grant_after_reset": begin
        core_reset(3);
        traffic(20);
        grant_with_write(1'b0);
      end
      default: $fatal(1, "unknown test %s", test);
    endcase
    traffic(10);

    $display("PASS equalizer_check_tb");
    $finish;
  end

endmodule
