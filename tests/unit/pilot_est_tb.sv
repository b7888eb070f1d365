`timescale 1ns / 1ps

module pilot_est_tb;

  localparam int MAX_CYCLES = 20000;
  localparam int MAX_EVENTS = 4000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         bin_valid;
  logic         bin_sos;
  logic [9:0]   bin_index;
  logic [63:0]  bin_data;
  logic [1:0]   cfg_pilot_period;
  logic [4:0]   cfg_pilot_offset;
  logic [15:0]  theta_cos;
  logic [15:0]  theta_sin;
  logic [3:0]   pe_valid;
  logic [3:0]   pe_close;
  logic [4:0]   pe_index;
  logic [127:0] pe_data;

  logic [119:0] stimulus [MAX_CYCLES + 1];
  logic [139:0] expected [MAX_EVENTS + 1];
  int           cycles;
  int           total;
  int           errors;
  int           seen;
  int           position [4];
  int           estimates [4];
  int           closes [4];
  int           deepest;
  int           merges;

  always #4 clk = !clk;

  pilot_est dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .bin_valid        (bin_valid),
    .bin_sos          (bin_sos),
    .bin_index        (bin_index),
    .bin_data         (bin_data),
    .cfg_pilot_period (cfg_pilot_period),
    .cfg_pilot_offset (cfg_pilot_offset),
    .theta_cos        (theta_cos),
    .theta_sin        (theta_sin),
    .pe_valid         (pe_valid),
    .pe_close         (pe_close),
    .pe_index         (pe_index),
    .pe_data          (pe_data)
  );

  // next expected event of a partition
  function automatic int find(input int partition, input int start);
    for (int e = start; e < total; e++) begin
      if (int'(expected[e + 1][137:136]) == partition) begin
        return e;
      end
    end
    return total;
  endfunction

  task automatic observe(input int partition, input logic [1:0] kind);
    int e;
    e = find(partition, position[partition]);
    seen++;
    if (e >= total) begin
      if (errors < 20) $display("partition %0d: unexpected event kind %0d", partition, kind);
      errors++;
      return;
    end
    if (expected[e + 1][135:134] != kind
        || (kind == 2'd1 && (expected[e + 1][132:128] != pe_index || expected[e + 1][127:0] != pe_data))) begin
      if (errors < 20) begin
        $display("partition %0d event %0d: got kind %0d index %0d data %h, expected %h",
                 partition, e, kind, pe_index, pe_data, expected[e + 1]);
      end
      errors++;
    end
    position[partition] = e + 1;
  endtask

  initial begin
    $readmemh("tests/cases/pilot_est_input.hex", stimulus);
    $readmemh("tests/cases/pilot_est_expected.hex", expected);
    cycles = int'(stimulus[0]);
    total = int'(expected[0]);
    errors = 0;
    seen = 0;
    position = '{0, 0, 0, 0};
    estimates = '{0, 0, 0, 0};
    closes = '{0, 0, 0, 0};
    deepest = 0;
    merges = 0;

    rst_n = 1'b0;
    {bin_valid, bin_sos, bin_index, bin_data, cfg_pilot_period, cfg_pilot_offset, theta_cos, theta_sin} = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int t = 1; t <= cycles; t++) begin
      @(posedge clk);
      {bin_valid, bin_sos, bin_index, bin_data, cfg_pilot_period, cfg_pilot_offset, theta_cos, theta_sin}
        <= stimulus[t][114:0];
      if (!stimulus[t][113]) begin
        cfg_pilot_period <= 2'($urandom);
        cfg_pilot_offset <= 5'($urandom);
        theta_cos <= 16'($urandom);
        theta_sin <= 16'($urandom);
      end
    end

    @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      if (find(k, position[k]) != total) begin
        $display("partition %0d: expected events left over", k);
        errors++;
      end
    end
    $display("pilot_est: %0d cycles, %0d of %0d events, %0d mismatches", cycles, seen, total, errors);
    $display("  queue depth reached %0d, closes joined to a waiting entry %0d", deepest, merges);
    $display("  estimates per partition %0d %0d %0d %0d, closes %0d %0d %0d %0d", estimates[0], estimates[1],
             estimates[2], estimates[3], closes[0], closes[1], closes[2], closes[3]);
    if (errors == 0 && seen == total && deepest == 2 && merges > 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(dut.count) > deepest) deepest = int'(dut.count);
      if (dut.merge) merges++;
      for (int k = 0; k < 4; k++) begin
        if (pe_valid[k]) begin
          observe(k, 2'd1);
          estimates[k]++;
        end
        if (pe_close[k]) begin
          observe(k, 2'd2);
          closes[k]++;
        end
      end
    end
  end

endmodule
