`timescale 1ns / 1ps

module phase_loop_tb;

  localparam int SYMBOLS = 160;
  localparam int LATENCY = 36;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [3:0]   res_valid;
  logic [255:0] res_data;
  logic [2:0]   cfg_kp_shift;
  logic [3:0]   cfg_ki_shift;
  logic         theta_take;
  logic         symbol_start;
  logic         theta_ready;
  logic [15:0]  theta_cos;
  logic [15:0]  theta_sin;
  logic         cpe_valid;
  logic         cpe_half;
  logic [15:0]  cpe_cos;
  logic [15:0]  cpe_sin;
  logic [31:0]  status_phase;

  logic [335:0] symbols [SYMBOLS];
  logic [99:0]  expected [SYMBOLS];

  int extra_gap;
  int now;
  int errors;
  int started;
  int updates;
  int next_start;
  int stalls;
  int worst_latency;
  int best_latency;
  int gated_edges;
  int arrivals [4];
  int last_arrival [SYMBOLS];
  int pending_time [4][$];
  logic [63:0] pending_value [4][$];
  logic        deferred [4];
  int          deferred_delay [4];
  logic [63:0] deferred_value [4];

  always #4 clk = !clk;

  phase_loop dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .cfg_kp_shift (cfg_kp_shift),
    .cfg_ki_shift (cfg_ki_shift),
    .theta_take   (theta_take),
    .symbol_start (symbol_start),
    .theta_ready  (theta_ready),
    .theta_cos    (theta_cos),
    .theta_sin    (theta_sin),
    .cpe_valid    (cpe_valid),
    .cpe_half     (cpe_half),
    .cpe_cos      (cpe_cos),
    .cpe_sin      (cpe_sin),
    .status_phase (status_phase)
  );

  always @(posedge dut.gclk) begin
    gated_edges++;
  end

  task automatic check(input string what, input int n, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      if (errors < 20) begin
        $display("symbol %0d %s: got %0h, expected %0h", n, what, got, want);
      end
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("extra_gap=%d", extra_gap)) begin
      extra_gap = 0;
    end
    $readmemh("tests/cases/phase_loop_symbols.hex", symbols);
    $readmemh("tests/cases/phase_loop_expected.hex", expected);

    rst_n = 1'b0;
    res_valid = 4'd0;
    res_data = 256'd0;
    theta_take = 1'b0;
    symbol_start = 1'b0;
    cfg_kp_shift = 3'd0;
    cfg_ki_shift = 4'd0;
    errors = 0;
    started = 0;
    updates = 0;
    stalls = 0;
    worst_latency = 0;
    best_latency = 1 << 30;
    gated_edges = 0;
    arrivals = '{0, 0, 0, 0};
    deferred = '{1'b0, 1'b0, 1'b0, 1'b0};
    now = 0;
    next_start = 10;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    while (updates < SYMBOLS && now < 400000) begin
      // inputs change just after the edge, clear of the gated clock
      @(posedge clk);
      #1;
      now++;

      // corrections
      if (cpe_valid) begin
        int latency;
        latency = now - last_arrival[updates];
        if (latency > worst_latency) worst_latency = latency;
        if (latency < best_latency) best_latency = latency;
        check("half", updates, 64'(cpe_half), 64'(expected[updates][96]));
        check("cos", updates, 64'(cpe_cos), 64'(expected[updates][95:80]));
        check("sin", updates, 64'(cpe_sin), 64'(expected[updates][79:64]));
        check("status", updates, 64'(status_phase), 64'(expected[updates][63:32]));
        updates++;
      end

      // symbol starts, stalled until the prediction exists
      theta_take <= 1'b0;
      symbol_start <= 1'b0;
      cfg_kp_shift <= 3'($urandom);
      cfg_ki_shift <= 4'($urandom);
      if (started < SYMBOLS && now >= next_start && !theta_ready) begin
        stalls++;
      end
      if (started < SYMBOLS && now >= next_start && theta_ready) begin
        logic [335:0] symbol;
        int length;
        symbol = symbols[started];
        length = int'(symbol[335:320]);
        theta_take <= 1'b1;
        symbol_start <= 1'b1;
        cfg_kp_shift <= symbol[302:300];
        cfg_ki_shift <= symbol[299:296];
        check("theta", started, 64'({theta_cos, theta_sin}), 64'(expected[started][31:0]));
        // bands left open by a short symbol close at this start
        for (int k = 0; k < 4; k++) begin
          if (deferred[k]) begin
            pending_time[k].push_back(now + deferred_delay[k]);
            pending_value[k].push_back(deferred_value[k]);
            deferred[k] = 1'b0;
          end
          if (length >= 256 * (k + 1)) begin
            pending_time[k].push_back(now + 256 * (k + 1) + int'(symbol[288 - 8 * k +: 8]));
            pending_value[k].push_back(symbol[64 * k +: 64]);
          end else begin
            deferred[k] = 1'b1;
            deferred_delay[k] = int'(symbol[288 - 8 * k +: 8]);
            deferred_value[k] = symbol[64 * k +: 64];
          end
        end
        next_start = now + length + int'(symbol[319:304]) + extra_gap;
        started++;
      end

      // residuals, one per partition and symbol
      res_valid <= 4'd0;
      res_data <= 256'hx;
      for (int k = 0; k < 4; k++) begin
        if (pending_time[k].size() != 0 && pending_time[k][0] <= now) begin
          res_valid[k] <= 1'b1;
          res_data[64 * k +: 64] <= pending_value[k][0];
          void'(pending_time[k].pop_front());
          void'(pending_value[k].pop_front());
          last_arrival[arrivals[k]] = now;
          arrivals[k]++;
        end
      end
    end

    $display("phase_loop: extra gap %0d, %0d symbols, %0d corrections, %0d mismatches", extra_gap, started, updates, errors);
    $display("  residual to cpe_valid %0d to %0d cycles, %0d input stall cycles, loop clock on %0d of %0d cycles",
             best_latency, worst_latency, stalls, gated_edges, now);
    if (errors == 0 && updates == SYMBOLS && worst_latency == LATENCY && best_latency == LATENCY) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
