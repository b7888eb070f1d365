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

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(ctrl_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ctrl_reset_n)
  );

  // The enable is held high in reset, so the gate stays open and every
  // control register sees the synchronous reset on each clk edge.
  always_ff @(posedge clk) begin
    if (!ctrl_reset_n) begin
      ctrl_enable <= 1'b1;
    end else begin
      ctrl_enable <= !ctrl_enable;
    end
  end

  // copy of the enable for the output pin
  always_ff @(posedge clk) begin
    if (!ctrl_reset_n) begin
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
