module spine_reset (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       wsp_reset_n,
  input  logic       test_mode,
  input  logic       bist_start,
  input  logic [3:0] bist_busy,
  output logic       run_next,
  output logic       datapath_reset_n
);

  // The start pulse reaches the partitions' busy outputs a few cycles late,
  // so a cover of 7 cycles closes that gap and the datapath never runs into a handover.
  localparam int START_COVER = 7;

  logic                   busy_any;
  logic                   start_taken;
  logic [START_COVER-1:0] start_cover;
  logic                   datapath_hold_n;

  // busy has no reset of its own, because a wsp reset walks the exit steps with busy still high
  always_ff @(posedge clk) begin
    busy_any <= |bist_busy;
  end

  // An engine takes a start only if its wsp reset is high in the same cycle, both one register
  // later than here, so the spine decides from the same pair of cycles.
  assign start_taken = bist_start & wsp_reset_n;

  // A taken start raises busy even when a wsp reset follows at once, so no reset clears the cover.
  always_ff @(posedge clk) begin
    start_cover <= {start_cover[START_COVER-2:0], start_taken};
  end

  // The datapath reset lags by one register, the same as the partitions'
  // port register, and the port registers see run_next one cycle earlier.
  assign run_next = core_reset_n & !start_taken & (start_cover == '0) & !busy_any;

  always_ff @(posedge clk) begin
    datapath_hold_n <= run_next;
  end

  // scan drives the reset directly in test mode
  assign datapath_reset_n = test_mode ? core_reset_n : datapath_hold_n;

endmodule
