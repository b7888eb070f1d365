module inv_hold #(
  parameter int WIDTH = 1,
  parameter int STAGES = 0
) (
  input  logic                      clk,
  input  logic [WIDTH-1:0]          d,
  output logic [STAGES:0][WIDTH-1:0] copy
);

  assign copy[0] = d;

  // clk ticks once a frame, at the source register's phase
  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      copy[i] <= copy[i-1];
    end
  end

endmodule
