module sram_512x64 (
  input  logic        clk,
  input  logic        bist_rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // A_BIST_EN selects the BIST pins inside the macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // the macro forbids any access in the cycle before and after A_BIST_EN changes
  logic bist_en_last;
  logic access_last;

  always_ff @(posedge clk) begin
    bist_en_last <= bist_en;
    access_last <= men | bist_men;
  end

  // bist_rst_n is the partition's test reset pin, which the BIST engine takes one register later,
  // so the flags do too. Wiring the engine's reset here instead would rename its net in the
  // synthesized netlist. The engine's outputs and their copies here are arbitrary until one edge
  // after its first reset, so the check is armed from then on, later resets included.
  logic engine_rst_n = 1'b1;
  logic reset_seen = 1'b0;
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    engine_rst_n <= bist_rst_n;
    if (!engine_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (engine_rst_n && reset_seen) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && bist_en != bist_en_last) begin
      assert (!(men | bist_men) && !access_last)
        else $error("access next to a change of bist_en");
    end
  end

endmodule
