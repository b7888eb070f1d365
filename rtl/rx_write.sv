module rx_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_close,
  input  logic [7:0]  in_bin,
  input  logic [63:0] in_data,
  input  logic [1:0]  cfg_pilot_period,
  input  logic [4:0]  cfg_pilot_offset,
  input  logic [2:0]  cfg_smooth_shift,
  input  logic [3:0]  cfg_out_shift,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic        rxbuf_men,
  output logic        rxbuf_wen,
  output logic        rxbuf_ren,
  output logic [8:0]  rxbuf_addr,
  output logic [63:0] rxbuf_din,
  output logic [1:0][1:0] half_period,
  output logic [1:0][4:0] half_offset,
  output logic [1:0][2:0] half_smooth_shift,
  output logic [1:0][3:0] half_out_shift
);

  logic write_half;
  logic symbol_open;
  logic first_event;

  assign first_event = (in_valid | in_close) & !symbol_open;

  // symbol and half tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      symbol_open <= 1'b0;
    end else begin
      if (in_close) begin
        write_half <= !write_half;
        symbol_open <= 1'b0;
      end else if (in_valid) begin
        symbol_open <= 1'b1;
      end
    end
  end

  // configuration of each half, taken at the symbol's first event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_period <= '0;
      half_offset <= '0;
      half_smooth_shift <= '0;
      half_out_shift <= '0;
    end else if (first_event) begin
      half_period[write_half] <= cfg_pilot_period;
      half_offset[write_half] <= cfg_pilot_offset;
      half_smooth_shift[write_half] <= cfg_smooth_shift;
      half_out_shift[write_half] <= cfg_out_shift;
    end
  end

  // buffer port, a write always wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxbuf_men <= 1'b0;
      rxbuf_wen <= 1'b0;
      rxbuf_ren <= 1'b0;
    end else begin
      rxbuf_men <= in_valid | read_enable;
      rxbuf_wen <= in_valid;
      rxbuf_ren <= read_enable & !in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rxbuf_addr <= in_valid ? {write_half, in_bin} : read_addr;
    rxbuf_din <= in_data;
  end

endmodule
