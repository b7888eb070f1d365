module pilot_pattern (
  input  logic [1:0] period,
  input  logic [4:0] offset,
  input  logic [4:0] local_bin,
  output logic       pilot
);

  logic [4:0] phase;
  logic [5:0] second;

  // position within the pilot period
  always_comb begin
    case (period)
      2'd0: phase = {2'b00, local_bin[2:0]};
      2'd1: phase = {1'b0, local_bin[3:0]};
      default: phase = local_bin;
    endcase
  end

  assign second = {1'b0, offset} + 6'd1;
  assign pilot = (phase == offset) | ({1'b0, phase} == second);

endmodule
