module wsp_wrapper (
  input  logic        clk,
  input  logic        wsp_rst_n,
  input  logic        wsp_en,
  input  logic        wsp_select_wir,
  input  logic        wsp_capture,
  input  logic        wsp_shift,
  input  logic        wsp_update,
  input  logic        wsp_si,
  output logic        wsp_so,

  output logic        bist_start,
  input  logic [3:0]  bist_busy,
  input  logic [3:0]  bist_done,
  input  logic [3:0]  bist_fail,
  input  logic [11:0] bist_fail_mem,
  input  logic [35:0] bist_fail_addr
);

  localparam logic [2:0] INSTRUCTION_BYPASS = 3'd0;
  localparam logic [2:0] INSTRUCTION_IDCODE = 3'd1;
  localparam logic [2:0] INSTRUCTION_BIST = 3'd2;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D5A_0C01;

  localparam int BIST_LENGTH = 61;

  // pin registers
  logic step;
  logic select_wir;
  logic capture;
  logic shift;
  logic update;
  logic serial_in;

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      step <= 1'b0;
      select_wir <= 1'b0;
      capture <= 1'b0;
      shift <= 1'b0;
      update <= 1'b0;
      serial_in <= 1'b0;
    end else begin
      step <= wsp_en;
      select_wir <= wsp_select_wir;
      capture <= wsp_capture;
      shift <= wsp_shift;
      update <= wsp_update;
      serial_in <= wsp_si;
    end
  end

  // step decode, capture before shift before update
  logic do_capture;
  logic do_shift;
  logic do_update;

  assign do_capture = step & capture;
  assign do_shift = step & !capture & shift;
  assign do_update = step & !capture & !shift & update;

  // partition status in capture order
  logic [BIST_LENGTH-1:0] bist_status;

  always_comb begin
    bist_status[0] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      bist_status[15*k+1] = bist_busy[k];
      bist_status[15*k+2] = bist_done[k];
      bist_status[15*k+3] = bist_fail[k];
      bist_status[15*k+4 +: 3] = bist_fail_mem[3*k +: 3];
      bist_status[15*k+7 +: 9] = bist_fail_addr[9*k +: 9];
    end
  end

  // instruction register
  logic [2:0] wir_shift;
  logic [2:0] instruction;

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      wir_shift <= 3'd0;
      instruction <= INSTRUCTION_BYPASS;
    end else if (select_wir) begin
      if (do_capture) begin
        wir_shift <= instruction;
      end
      if (do_shift) begin
        wir_shift <= {serial_in, wir_shift[2:1]};
      end
      if (do_update) begin
        instruction <= wir_shift;
      end
    end
  end

  // data registers
  logic select_idcode;
  logic select_bist;
  logic select_bypass;

  assign select_idcode = !select_wir & (instruction == INSTRUCTION_IDCODE);
  assign select_bist = !select_wir & (instruction == INSTRUCTION_BIST);
  assign select_bypass = !select_wir & !select_idcode & !select_bist;

  logic bypass_bit;
  logic [31:0] idcode_shift;
  logic [BIST_LENGTH-1:0] bist_shift;

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      bypass_bit <= 1'b0;
    end else if (select_bypass) begin
      if (do_capture) begin
        bypass_bit <= 1'b0;
      end
      if (do_shift) begin
        bypass_bit <= serial_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      idcode_shift <= 32'd0;
    end else if (select_idcode) begin
      if (do_capture) begin
        idcode_shift <= IDCODE_VALUE;
      end
      if (do_shift) begin
        idcode_shift <= {serial_in, idcode_shift[31:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      bist_shift <= '0;
    end else if (select_bist) begin
      if (do_capture) begin
        bist_shift <= bist_status;
      end
      if (do_shift) begin
        bist_shift <= {serial_in, bist_shift[BIST_LENGTH-1:1]};
      end
    end
  end

  // start pulse to every partition
  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= select_bist & do_update & bist_shift[0];
    end
  end

  // serial output
  always_ff @(posedge clk) begin
    if (!wsp_rst_n) begin
      wsp_so <= 1'b0;
    end else if (select_wir) begin
      wsp_so <= wir_shift[0];
    end else if (select_idcode) begin
      wsp_so <= idcode_shift[0];
    end else if (select_bist) begin
      wsp_so <= bist_shift[0];
    end else begin
      wsp_so <= bypass_bit;
    end
  end

endmodule
