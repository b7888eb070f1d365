`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4096
);

  localparam int MARGIN = 256;
  localparam int PULSE = MARGIN / 2;
  localparam int FILL = MAX_LENGTH + MARGIN;
  localparam int CYCLES = 2 * FILL + MARGIN;

  logic              clk = 1'b0;
  logic              reset_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int  expected [CHAINS];
  bit  stimulus [CHAINS][CYCLES];
  bit  response [CHAINS][CYCLES];
  int  failures = 0;

  // 25 MHz shift clock
  always #20 clk = ~clk;

  // Only the clock, the scan ports and the test controls matter in shift, so the functional
  // inputs are left open.
`ifdef SCAN_TOP
  xpic_top dut (
    .clk(clk),
    .rst_n(reset_n),
    .ctrl_rst_n(reset_n),
    .wsp_rst_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  xpic_part dut (
    .clk(clk),
    .rst_n(reset_n),
    .wsp_rst_n(reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // pseudo-random fill, then a single one in zeros
  task automatic make_stimulus();
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1 + 31'(chain) * 31'h2545_F491;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < FILL) begin
          stimulus[chain][cycle] = state[30];
          state = {state[29:0], state[30] ^ state[27]};
        end else begin
          stimulus[chain][cycle] = (cycle == FILL + PULSE);
        end
      end
    end
  endtask

  // first delay at which the start of a chain's sequence shows up
  function automatic int find_delay(int source, int chain);
    for (int delay = 0; delay + MARGIN <= CYCLES; delay++) begin
      bit match = 1'b1;
      for (int bit_index = 0; bit_index < MARGIN; bit_index++) begin
        if (response[chain][delay + bit_index] != stimulus[source][bit_index]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic int count_mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] != stimulus[chain][cycle - delay]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge(int chain);
    int measured = find_delay(chain, chain);
    int mismatches;
    if (measured < 0) begin
      for (int source = 0; source < CHAINS; source++) begin
        int delay = find_delay(source, chain);
        if (source != chain && delay >= 0) begin
          $display("chain %0d: FAIL, scan_out carries the sequence of scan_in[%0d] after %0d cycles",
                   chain, source, delay);
          failures++;
          return;
        end
      end
      $display("chain %0d: FAIL, its sequence never reaches scan_out (expected after %0d cycles)",
               chain, expected[chain]);
      failures++;
      return;
    end
    mismatches = count_mismatches(chain, expected[chain]);
    if (measured != expected[chain] || mismatches != 0) begin
      $display("chain %0d: FAIL, length %0d, expected %0d, %0d of %0d bits wrong",
               chain, measured, expected[chain], mismatches, CYCLES - expected[chain]);
      failures++;
    end else begin
      $display("chain %0d: length %0d, %0d bits shifted through", chain, measured,
               CYCLES - measured);
    end
  endtask

  string length_file;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "no +lengths= file given");
    end
    $readmemh(length_file, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] <= 0 || expected[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: expected length %0d out of range", chain, expected[chain]);
      end
    end
    make_stimulus();

    // Inputs change and outputs are sampled at the falling edge, so the value sampled in
    // cycle n is the input of cycle n minus the chain length.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
