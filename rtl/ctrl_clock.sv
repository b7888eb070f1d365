module ctrl_clock (
  input  logic clk,
  input  logic ctrl_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_ctrl,
  output logic ctrl_reset_n,
  output logic ctrl_enable,
  output logic ctrl_phase
);

  // control reset stages
  logic reset_first_n;
  logic reset_second_n;

  always_ff @(posedge clk) begin
    reset_first_n <= ctrl_rst_n;
  end

  // scan controls the reset directly in test mode
  assign ctrl_reset_n = test_mode ? ctrl_rst_n : reset_first_n;

  // same flop as the register reset in axi_csr
  always_ff @(posedge clk) begin
    reset_second_n <= ctrl_reset_n;
  end

  // The gate opens in the cycle after the port falls, so the first stage
  // always meets a clk_ctrl edge before the second stage resets the
  // registers. It stays open until the edge after the second stage releases.
  logic hold_open;

  assign hold_open = !ctrl_rst_n || !ctrl_reset_n || !reset_second_n;

  always_ff @(posedge clk) begin
    if (hold_open) begin
      ctrl_enable <= 1'b1;
    end else begin
      ctrl_enable <= !ctrl_enable;
    end
  end

  // copy of the enable for the output pin
  always_ff @(posedge clk) begin
    if (hold_open) begin
      ctrl_phase <= 1'b1;
    end else begin
      ctrl_phase <= !ctrl_phase;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ctrl_enable),
    .test_en(test_mode | scan_en),
    .gclk(clk_ctrl)
  );

endmodule
