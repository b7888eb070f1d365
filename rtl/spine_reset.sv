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
  // so a timer covers that gap and the datapath never runs into a handover.
  localparam logic [2:0] START_COVER = 3'd7;

  logic       busy_any;
  logic [2:0] start_timer;
  logic       datapath_hold_n;

  // busy has no reset of its own, because a wsp reset walks the exit steps with busy still high
  always_ff @(posedge clk) begin
    busy_any <= |bist_busy;
  end

  always_ff @(posedge clk) begin
    if (!wsp_reset_n) begin
      start_timer <= 3'd0;
    end else if (bist_start) begin
      start_timer <= START_COVER;
    end else if (start_timer != 3'd0) begin
      start_timer <= start_timer - 3'd1;
    end
  end

  // The datapath reset lags by one register, the same as the partitions'
  // port register, and the port registers see run_next one cycle earlier.
  assign run_next = core_reset_n & !bist_start & (start_timer == 3'd0) & !busy_any;

  always_ff @(posedge clk) begin
    datapath_hold_n <= run_next;
  end

  // scan drives the reset directly in test mode
  assign datapath_reset_n = test_mode ? core_reset_n : datapath_hold_n;

endmodule
