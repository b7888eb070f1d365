module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(test_en),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
