// Behavioural simulation model of the IHP SG13G2 clock gate cell
// sg13g2_slgcp_1, for simulators that cannot read the kit's UDP-based
// model. It is never synthesized.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latched;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
