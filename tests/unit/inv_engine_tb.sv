`timescale 1ns / 1ps

module inv_engine_tb;

  parameter int INV_MULTS = 6;

  localparam int BINS = 256;
  localparam int PASS_WORDS = 1 + 2 * BINS;
  localparam int MAX_WORDS = 16 * PASS_WORDS;
  localparam int SYMBOL = 1024;
  localparam int WINDOW = 256;
  localparam int WINDOW_SKEW = 8;
  localparam int LIMIT = (INV_MULTS >= 8) ? 2 * SYMBOL : (INV_MULTS >= 6) ? 3 * SYMBOL : 4 * SYMBOL;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_ALIGNED = 1;
  localparam int MODE_PHASE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] cfg_noise = '0;
  logic [4:0] cfg_wt_shift = '0;
  logic est_written = 1'b0;
  logic hest_req;
  logic [7:0] hest_addr;
  logic hest_gnt;
  logic [95:0] hest_rdata;
  logic wt_req;
  logic [7:0] wt_addr;
  logic [95:0] wt_wdata;
  logic wt_gnt;
  logic pass_done;
  logic wt_valid;

  always #4.1665 clk = ~clk;

  inv_engine #(
    .INV_MULTS(INV_MULTS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_noise(cfg_noise),
    .cfg_wt_shift(cfg_wt_shift),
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

  // estimate and weight memories
  logic [95:0] cases [MAX_WORDS];
  logic [95:0] estimates [BINS];
  logic [95:0] expected [BINS];
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    read_address <= hest_addr;
    hest_rdata <= estimates[read_address];
  end

  // blocking: random, or one window per symbol on each port
  int mode = MODE_RANDOM;
  int cycle = 0;
  int random_hest = 1;
  int random_wt = 1;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    random_hest <= ($urandom_range(0, 99) < 70) ? 1 : 0;
    random_wt <= ($urandom_range(0, 99) < 60) ? 1 : 0;
  end

  always_comb begin
    if (mode == MODE_RANDOM) begin
      hest_gnt = random_hest != 0;
      wt_gnt = random_wt != 0;
    end else begin
      hest_gnt = (cycle % SYMBOL) >= WINDOW;
      wt_gnt = ((cycle + SYMBOL - WINDOW_SKEW) % SYMBOL) >= WINDOW;
    end
  end

  // write checker
  int errors = 0;
  int write_errors = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (rst_n && wt_req && wt_gnt) begin
      if (int'(wt_addr) != writes % BINS) begin
        $display("error: write to bin %0d, expected bin %0d", wt_addr, writes % BINS);
        write_errors <= write_errors + 1;
      end else if (wt_wdata !== expected[wt_addr]) begin
        $display("error: bin %0d weights %024x, expected %024x", wt_addr, wt_wdata, expected[wt_addr]);
        write_errors <= write_errors + 1;
      end
      writes <= writes + 1;
    end
  end

  // one pass: load, announce, wait, check
  int worst = 0;

  task automatic run_pass(input int first, input int pass_mode, input int start_phase, input string name);
    int started;
    int elapsed;
    int first_write;
    mode = pass_mode;
    cfg_noise = cases[first][23:8];
    cfg_wt_shift = cases[first][4:0];
    for (int bin = 0; bin < BINS; bin++) begin
      estimates[bin] = cases[first + 1 + bin];
      expected[bin] = cases[first + 1 + BINS + bin];
    end
    if (pass_mode != MODE_RANDOM) begin
      while (cycle % SYMBOL != start_phase) begin
        @(posedge clk);
      end
    end
    first_write = writes;
    @(negedge clk);
    est_written = 1'b1;
    started = cycle;
    @(negedge clk);
    est_written = 1'b0;
    elapsed = 0;
    while (!pass_done && elapsed < 8 * SYMBOL) begin
      @(negedge clk);
      elapsed = cycle - started;
    end
    if (!pass_done) begin
      $display("error: %s pass timed out after %0d writes", name, writes - first_write);
      errors = errors + 1;
    end else if (writes - first_write != BINS) begin
      $display("error: %s pass wrote %0d bins", name, writes - first_write);
      errors = errors + 1;
    end
    if (pass_mode != MODE_RANDOM) begin
      $display("%s: INV_MULTS %0d pass time %0d cycles, limit %0d", name, INV_MULTS, elapsed, LIMIT);
      if (elapsed > worst) begin
        worst = elapsed;
      end
      if (elapsed > LIMIT) begin
        $display("error: %s pass time over the limit", name);
        errors = errors + 1;
      end
    end
    if (!wt_valid) begin
      $display("error: wt_valid low after a pass");
      errors = errors + 1;
    end
  endtask

  task automatic run_file(input string path, input int passes);
    for (int i = 0; i < MAX_WORDS; i++) begin
      cases[i] = 'x;
    end
    $readmemh(path, cases);
    for (int pass = 0; pass < passes; pass++) begin
      run_pass(pass * PASS_WORDS, MODE_RANDOM, 0, $sformatf("%s %0d random", path, pass));
      run_pass(pass * PASS_WORDS, MODE_ALIGNED, WINDOW, $sformatf("%s %0d aligned", path, pass));
      run_pass(pass * PASS_WORDS, MODE_PHASE, $urandom_range(0, SYMBOL - 1), $sformatf("%s %0d phase", path, pass));
    end
  endtask

  string case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    repeat (4) @(negedge clk);
    if (wt_valid || pass_done || hest_req || wt_req) begin
      $display("error: engine active in reset");
      errors = errors + 1;
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (wt_valid || hest_req || wt_req) begin
      $display("error: engine active before the first estimates");
      errors = errors + 1;
    end
    run_file({case_dir, "/inv_engine_corner.hex"}, 6);
    run_file({case_dir, "/inv_engine_random.hex"}, 8);

    // start phase sweep over one symbol at full-rate blocking
    for (int start = 0; start < SYMBOL; start += 32) begin
      run_pass(0, MODE_PHASE, start, $sformatf("sweep %0d", start));
    end
    $display("INV_MULTS %0d longest pass %0d cycles, limit %0d", INV_MULTS, worst, LIMIT);
    errors = errors + write_errors;
    if (errors == 0) begin
      $display("PASS inv_engine INV_MULTS %0d", INV_MULTS);
    end else begin
      $fatal(1, "FAIL inv_engine INV_MULTS %0d, %0d errors", INV_MULTS, errors);
    end
    $finish;
  end

endmodule
