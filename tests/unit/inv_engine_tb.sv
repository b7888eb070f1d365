`timescale 1ns / 1ps

module inv_engine_tb;

  parameter int INV_MULTS = 4;

  localparam int BINS = 256;
  localparam int PASS_WORDS = 1 + 2 * BINS;
  localparam int MAX_WORDS = 16 * PASS_WORDS;
  localparam int SYMBOL = 1024;
  localparam int WINDOW = 256;
  localparam int LIMIT = (INV_MULTS >= 8) ? 2 * SYMBOL : (INV_MULTS >= 6) ? 3 * SYMBOL : 4 * SYMBOL;
  localparam int CHAIN = 3;

  // The check bound B - C_m >= 96 + 1024 R + 384 allows 1024 R + 384 cycles
  // from the interpolator's start, which comes at most 96 cycles after the
  // close. The interpolator writes bin l INTERP_LEAD + l cycles after its start
  // (bin 255 after 264), so the weight that carries the estimate must follow
  // that write within 1024 R + 384 - INTERP_LEAD - l cycles.
  localparam int INTERP_LEAD = 9;
  localparam int ENGINE_LATENCY = 384;
  localparam int ALLOWANCE = LIMIT + ENGINE_LATENCY - INTERP_LEAD;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_WINDOWS = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] cfg_noise = '0;
  logic [4:0] cfg_wt_shift = '0;
  logic start_pulse = 1'b0;
  logic est_written;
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

  // blocking: random, or one window per symbol on each port at its own offset
  int mode = MODE_RANDOM;
  int cycle = 0;
  int random_hest = 1;
  int random_wt = 1;
  int hest_offset = 0;
  int wt_offset = 8;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    random_hest <= ($urandom_range(0, 99) < 70) ? 1 : 0;
    random_wt <= ($urandom_range(0, 99) < 60) ? 1 : 0;
  end

  int estimate_phase;

  always_comb begin
    estimate_phase = (cycle + SYMBOL - hest_offset) % SYMBOL;
    if (mode == MODE_RANDOM) begin
      hest_gnt = random_hest != 0;
      wt_gnt = random_wt != 0;
    end else begin
      hest_gnt = estimate_phase >= WINDOW;
      wt_gnt = (cycle + SYMBOL - wt_offset) % SYMBOL >= WINDOW;
    end
  end

  // interpolator: bin l of each estimate window in its cycle l, est_written after bin 255
  logic interpolating = 1'b0;

  assign est_written = start_pulse || (interpolating && mode != MODE_RANDOM && estimate_phase == WINDOW);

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

  // estimate age at the weight write
  // Per bin, the oldest estimate write that no weight carries yet, and the
  // first write after the engine has read the bin, which waits for the next pass.
  logic tracking = 1'b0;
  int estimate_at [BINS];
  int later_at [BINS];
  logic read_done [BINS];
  int age_errors = 0;
  int worst_age = 0;
  int worst_age_bin = 0;
  int least_margin = 1 << 20;
  int least_margin_bin = 0;
  string age_name;
  string worst_age_name;
  string least_margin_name;

  task automatic clear_ages();
    for (int bin = 0; bin < BINS; bin++) begin
      estimate_at[bin] = -1;
      later_at[bin] = -1;
      read_done[bin] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (tracking) begin
      if (estimate_phase < WINDOW) begin
        if (!read_done[estimate_phase]) begin
          if (estimate_at[estimate_phase] < 0) begin
            estimate_at[estimate_phase] = cycle;
          end
        end else if (later_at[estimate_phase] < 0) begin
          later_at[estimate_phase] = cycle;
        end
      end

      if (hest_req && hest_gnt) begin
        read_done[hest_addr] = 1'b1;
      end

      if (wt_req && wt_gnt) begin
        if (estimate_at[wt_addr] >= 0) begin
          int age;
          int margin;
          age = cycle - estimate_at[wt_addr];
          margin = ALLOWANCE - int'(wt_addr) - age;
          if (age > worst_age) begin
            worst_age = age;
            worst_age_bin = wt_addr;
            worst_age_name = age_name;
          end
          if (margin < least_margin) begin
            least_margin = margin;
            least_margin_bin = wt_addr;
            least_margin_name = age_name;
          end
          if (margin < 0) begin
            if (age_errors < 20) begin
              $display("error: %s, bin %0d weights %0d cycles after its estimate, allowed %0d", age_name, wt_addr,
                       age, ALLOWANCE - int'(wt_addr));
            end
            age_errors <= age_errors + 1;
          end
        end
        estimate_at[wt_addr] = later_at[wt_addr];
        later_at[wt_addr] = -1;
        read_done[wt_addr] = 1'b0;
      end
    end
  end

  // one pass: load, announce, wait, check
  int worst = 0;
  int group_worst = 0;
  string group_worst_name;
  int last_elapsed = 0;

  task automatic load_pass(input int first, input int pass_mode, input int estimate_window, input int weight_window);
    mode = pass_mode;
    hest_offset = estimate_window;
    wt_offset = weight_window;
    cfg_noise = cases[first][23:8];
    cfg_wt_shift = cases[first][4:0];
    for (int bin = 0; bin < BINS; bin++) begin
      estimates[bin] = cases[first + 1 + bin];
      expected[bin] = cases[first + 1 + BINS + bin];
    end
  endtask

  task automatic wait_phase(input int start_phase);
    while (cycle % SYMBOL != start_phase) begin
      @(posedge clk);
    end
  endtask

  task automatic start_pass(output int started);
    @(negedge clk);
    start_pulse = 1'b1;
    started = cycle;
    @(negedge clk);
    start_pulse = 1'b0;
  endtask

  // wait for pass_done, then check the pass time against the limit
  task automatic finish_pass(input int started, input int first_write, input bit timed, input string name);
    int elapsed;
    elapsed = cycle - started;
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
    last_elapsed = elapsed;
    if (timed) begin
      if (elapsed > group_worst) begin
        group_worst = elapsed;
        group_worst_name = name;
      end
      if (elapsed > LIMIT) begin
        $display("error: %s pass time %0d cycles, over the limit", name, elapsed);
        errors = errors + 1;
      end
    end
    if (!wt_valid) begin
      $display("error: wt_valid low after a pass");
      errors = errors + 1;
    end
  endtask

  task automatic run_pass(input int first, input int pass_mode, input int start_phase,
                          input int estimate_window, input int weight_window, input string name);
    int started;
    int first_write;
    load_pass(first, pass_mode, estimate_window, weight_window);
    if (pass_mode != MODE_RANDOM) begin
      wait_phase(start_phase);
    end
    first_write = writes;
    start_pass(started);
    finish_pass(started, first_write, pass_mode != MODE_RANDOM, name);
  endtask

  // The first pass starts at the given phase with nothing buffered, and the
  // window's est_written chains the next passes behind it, as in a running
  // partition. A chained pass is timed from the last pass_done, as REFRESH is.
  task automatic run_chain(input int first, input int start_phase, input int estimate_window,
                           input int weight_window, input string name);
    int started;
    load_pass(first, MODE_WINDOWS, estimate_window, weight_window);
    wait_phase(start_phase);
    clear_ages();
    age_name = name;
    tracking = 1'b1;
    interpolating = 1'b1;
    for (int pass = 0; pass < CHAIN; pass++) begin
      int first_write;
      first_write = writes;
      if (pass == 0) begin
        start_pass(started);
      end else begin
        @(negedge clk);
      end
      finish_pass(started, first_write, 1'b1, $sformatf("%s, pass %0d", name, pass));
      started = cycle;
      if (pass == CHAIN - 2) begin
        interpolating = 1'b0;
      end
    end
    tracking = 1'b0;
    @(negedge clk);
    if (pass_done || hest_req || wt_req) begin
      $display("error: %s, engine still active after the chain", name);
      errors = errors + 1;
    end
  endtask

  task automatic report_group(input string group);
    $display("%s: longest pass %0d cycles (%s), limit %0d", group, group_worst, group_worst_name, LIMIT);
    if (group_worst > worst) begin
      worst = group_worst;
    end
    group_worst = 0;
  endtask

  function automatic string windows(input int start, input int estimate_window, input int weight_window);
    return $sformatf("start %0d, estimate window %0d, weight window %0d", start, estimate_window, weight_window);
  endfunction

  int together_worst = 0;

  // every pass of a file with random grants, with the two windows together as
  // at nominal latency, and with the two windows and the start at random
  task automatic run_file(input string path, input int passes);
    for (int i = 0; i < MAX_WORDS; i++) begin
      cases[i] = 'x;
    end
    $readmemh(path, cases);
    for (int pass = 0; pass < passes; pass++) begin
      int start;
      int estimate_window;
      int weight_window;
      run_pass(pass * PASS_WORDS, MODE_RANDOM, 0, 0, 0, $sformatf("%s %0d random", path, pass));
      run_pass(pass * PASS_WORDS, MODE_WINDOWS, WINDOW, 0, 8, $sformatf("%s %0d together", path, pass));
      together_worst = (last_elapsed > together_worst) ? last_elapsed : together_worst;
      start = $urandom_range(0, SYMBOL - 1);
      estimate_window = $urandom_range(0, SYMBOL - 1);
      weight_window = $urandom_range(0, SYMBOL - 1);
      run_pass(pass * PASS_WORDS, MODE_WINDOWS, start, estimate_window, weight_window,
               $sformatf("%s %0d, %s", path, pass, windows(start, estimate_window, weight_window)));
    end
  endtask

  string case_dir;
  int first_offset = 0;
  int last_offset = -1;

  initial begin
    int estimate_window;
    int weight_window;
    int start;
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
    report_group("case files");

    $display("windows together: longest pass %0d cycles", together_worst);

    // every offset and every 16th start phase, outside CI, split by +first_offset and +last_offset
    if ($value$plusargs("last_offset=%d", last_offset)) begin
      void'($value$plusargs("first_offset=%d", first_offset));
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        for (int phase = 0; phase < SYMBOL; phase += 16) begin
          estimate_window = $urandom_range(0, SYMBOL - 1);
          weight_window = (estimate_window + offset) % SYMBOL;
          start = (estimate_window + phase) % SYMBOL;
          run_chain(0, start, estimate_window, weight_window, windows(start, estimate_window, weight_window));
        end
      end
      report_group("full sweep");
    end

    // weight window swept against the estimate window, each chain starting
    // with the estimate window, where nothing can be fetched
    for (int offset = 0; offset < SYMBOL; offset += 4) begin
      estimate_window = $urandom_range(0, SYMBOL - 1);
      weight_window = (estimate_window + offset) % SYMBOL;
      run_chain(0, estimate_window, estimate_window, weight_window, windows(estimate_window, estimate_window, weight_window));
    end
    report_group("offset sweep");

    // start swept over the symbol, finely around the estimate window
    for (int offset = 8; offset < SYMBOL; offset += 256) begin
      for (int phase = -4; phase < SYMBOL - 4; phase += (phase < 4) ? 1 : 32) begin
        estimate_window = $urandom_range(0, SYMBOL - 1);
        weight_window = (estimate_window + offset) % SYMBOL;
        start = (estimate_window + phase + SYMBOL) % SYMBOL;
        run_chain(0, start, estimate_window, weight_window, windows(start, estimate_window, weight_window));
      end
    end
    report_group("start sweep");

    // windows and start at random
    for (int chain = 0; chain < 64; chain++) begin
      start = $urandom_range(0, SYMBOL - 1);
      estimate_window = $urandom_range(0, SYMBOL - 1);
      weight_window = $urandom_range(0, SYMBOL - 1);
      run_chain(PASS_WORDS * (chain % 8), start, estimate_window, weight_window, windows(start, estimate_window, weight_window));
    end
    report_group("random windows");

    $display("INV_MULTS %0d longest pass %0d cycles, limit %0d", INV_MULTS, worst, LIMIT);
    $display("INV_MULTS %0d oldest estimate at its weight write %0d cycles (bin %0d, %s), allowed %0d",
             INV_MULTS, worst_age, worst_age_bin, worst_age_name, ALLOWANCE - worst_age_bin);
    $display("INV_MULTS %0d least margin %0d cycles (bin %0d, %s)", INV_MULTS, least_margin, least_margin_bin,
             least_margin_name);
    if (age_errors > 0) begin
      $display("error: %0d weights written later than the check bound allows", age_errors);
    end
    errors = errors + write_errors + age_errors;
    if (errors == 0) begin
      $display("PASS inv_engine INV_MULTS %0d", INV_MULTS);
    end else begin
      $fatal(1, "FAIL inv_engine INV_MULTS %0d, %0d errors", INV_MULTS, errors);
    end
    $finish;
  end

endmodule
