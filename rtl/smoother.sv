module smoother (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pe_valid,
  input  logic              pe_close,
  input  logic [4:0]        pe_index,
  input  logic [127:0]      pe_data,
  input  logic [1:0][1:0]   half_period,
  input  logic [1:0][4:0]   half_offset,
  input  logic [1:0][2:0]   half_smooth_shift,
  output logic              beat_valid,
  output logic              beat_init,
  output logic              beat_parity,
  output logic              beat_close,
  output logic              beat_close_parity,
  output logic [79:0]       beat_state,
  output logic [63:0]       beat_estimate,
  input  logic              interp_busy,
  input  logic [5:0]        interp_fetch_next,
  input  logic [5:0]        interp_pilots,
  input  logic [4:0]        interp_read_index,
  output logic              interp_read_ready,
  output logic [127:0]      interp_read_data,
  output logic              interp_start,
  output logic              interp_abort,
  output logic [1:0]        interp_period,
  output logic [4:0]        interp_offset
);

  logic [159:0] state [32];
  logic [31:0]  state_valid;
  logic [31:0]  state_clock;

  logic         pe_parity;
  logic         second_pending;
  logic [4:0]   second_index;
  logic [63:0]  second_estimate;
  logic         second_parity;
  logic         second_init;
  logic [2:0]   second_shift;
  logic [79:0]  second_state;
  logic         close_delayed;
  logic         close_delayed_parity;

  logic [4:0]   read_index;
  logic [159:0] read_entry;
  logic         read_valid;

  logic [79:0]  next_state;
  logic [63:0]  next_estimate;
  logic [83:0]  next_difference;
  logic [83:0]  beat_difference;
  logic         beat_pair;
  logic [4:0]   beat_index;
  logic [2:0]   beat_shift;

  logic [159:0] write_data;
  logic         write_pending;
  logic [4:0]   write_index;
  logic         write_parity;
  logic         write_blocked;
  logic         write_now;
  logic [79:0]  update_pair;

  logic         start_pending;
  logic         start_parity;
  logic [1:0]   start_period;
  logic [4:0]   start_offset;
  logic         start_fire;

  // symbol parity of the pilot stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_parity <= 1'b0;
    end else if (pe_close) begin
      pe_parity <= !pe_parity;
    end
  end

  // a pilot estimate is taken in two beats of two elements each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= pe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pe_valid) begin
      second_index <= pe_index;
      second_estimate <= pe_data[127:64];
      second_parity <= pe_parity;
      second_init <= !state_valid[pe_index];
      second_shift <= half_smooth_shift[pe_parity];
      second_state <= read_entry[159:80];
    end
  end

  // one read port, a new estimate wins over the interpolator
  assign read_index = pe_valid ? pe_index : interp_read_index;
  assign read_entry = state[read_index];
  assign read_valid = state_valid[read_index];
  assign interp_read_ready = !pe_valid;

  // the distance to the estimate is taken before the beat register
  assign next_state = second_pending ? second_state : read_entry[79:0];
  assign next_estimate = second_pending ? second_estimate : pe_data[63:0];

  for (genvar value = 0; value < 4; value++) begin : g_difference
    assign next_difference[21 * value +: 21] = 21'(signed'({next_estimate[16 * value +: 16], 4'b0000})) - 21'(signed'(next_state[20 * value +: 20]));
  end

  // beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      close_delayed <= 1'b0;
      beat_close <= 1'b0;
    end else begin
      beat_valid <= pe_valid | second_pending;
      close_delayed <= pe_close;
      beat_close <= close_delayed;
    end
  end

  always_ff @(posedge clk) begin
    close_delayed_parity <= pe_parity;
    beat_close_parity <= close_delayed_parity;
    beat_pair <= second_pending;
    beat_state <= next_state;
    beat_estimate <= next_estimate;
    beat_difference <= next_difference;
    if (second_pending) begin
      beat_index <= second_index;
      beat_parity <= second_parity;
      beat_init <= second_init;
      beat_shift <= second_shift;
    end else begin
      beat_index <= pe_index;
      beat_parity <= pe_parity;
      beat_init <= !state_valid[pe_index];
      beat_shift <= half_smooth_shift[pe_parity];
    end
  end

  // recursive average of two elements
  for (genvar value = 0; value < 4; value++) begin : g_update
    logic signed [19:0] old_value;
    logic signed [19:0] target;
    logic signed [20:0] difference;
    logic signed [20:0] step;

    assign old_value = beat_state[20 * value +: 20];
    assign target = {beat_estimate[16 * value +: 16], 4'b0000};
    assign difference = beat_difference[21 * value +: 21];
    assign step = difference >>> beat_shift;
    assign update_pair[20 * value +: 20] = beat_init ? target : 20'(21'(old_value) + step);
  end

  // write back, held while the interpolator still needs the old entry
  always_comb begin
    write_blocked = 1'b0;
    if (interp_busy && (6'(write_index) >= interp_fetch_next) && (6'(write_index) < interp_pilots)) begin
      write_blocked = 1'b1;
    end
    if (start_pending && (write_parity != start_parity)) begin
      write_blocked = 1'b1;
    end
  end

  // A held write leaves at once when the next estimate's first beat takes the write register,
  // so the entry stays whole. An interpolator that has not read it yet sees that one newer estimate.
  assign write_now = write_pending & (!write_blocked | (beat_valid & !beat_pair));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (beat_valid && beat_pair) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_pair) begin
      write_data[79:0] <= update_pair;
    end
    if (beat_valid && beat_pair) begin
      write_data[159:80] <= update_pair;
      write_index <= beat_index;
      write_parity <= beat_parity;
    end
  end

  // pilot state, one clock gate per pilot
  for (genvar pilot = 0; pilot < 32; pilot++) begin : g_state
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_now && (write_index == 5'(pilot))),
      .test_en(scan_en),
      .gclk(state_clock[pilot])
    );

    logic [159:0] entry;

    always_ff @(posedge state_clock[pilot]) begin
      entry <= write_data;
    end

    assign state[pilot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= '0;
    end else if (write_now) begin
      state_valid[write_index] <= 1'b1;
    end
  end

  // interpolator read port, a pilot never received reads as zero
  for (genvar value = 0; value < 8; value++) begin : g_read
    assign interp_read_data[16 * value +: 16] = read_valid ? read_entry[20 * value + 4 +: 16] : 16'd0;
  end

  // a newer close supersedes a running interpolation, which stops at once
  assign interp_abort = beat_close;

  // interpolation of a closed symbol starts once its last entry is written
  assign start_fire = start_pending & !(write_pending & (write_parity == start_parity));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (beat_close) begin
      start_pending <= 1'b1;
    end else if (start_fire) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_close) begin
      start_parity <= beat_close_parity;
      start_period <= half_period[beat_close_parity];
      start_offset <= half_offset[beat_close_parity];
    end
  end

  // the start is seen by the interpolator at once, so the write guard never lapses
  assign interp_start = start_fire;
  assign interp_period = start_period;
  assign interp_offset = start_offset;

  // Entries written while the interpolator still needed them, cleared by each close. Before the
  // first reset the flags are arbitrary, so the checks wait for one. Both flags feed only the
  // assertions.
  logic [31:0] forced;
  logic        reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || beat_close) begin
      forced <= '0;
    end else if (write_now && write_blocked) begin
      forced[write_index] <= 1'b1;
    end
  end

  // pilot estimates are at least two cycles apart, a held entry takes one newer estimate at
  // most, closes never overlap
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pe_valid && second_pending))
        else $error("pilot estimates in consecutive cycles");
      assert (!(write_now && write_blocked && !beat_close && forced[write_index]))
        else $error("pilot state entry forced twice before the interpolator read it");
      assert (!(beat_close && start_pending && !start_fire))
        else $error("symbol closed before the previous interpolation started");
    end
  end

endmodule
