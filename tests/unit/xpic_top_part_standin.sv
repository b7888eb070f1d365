// Behavioural stand-in for the partition, used only by the spine unit
// testbench. It stores bins, returns them unchanged with a fixed latency and
// checks the spine's side of the partition port rules.
module xpic_part #(
  parameter int LATENCY = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wsp_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_close,
  input  logic [7:0]   in_bin,
  input  logic [63:0]  in_data,
  output logic         in_free,
  input  logic         pe_valid,
  input  logic         pe_close,
  input  logic [4:0]   pe_index,
  input  logic [127:0] pe_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_pass,
  input  logic         cpe_valid,
  input  logic         cpe_half,
  input  logic [15:0]  cpe_cos,
  input  logic [15:0]  cpe_sin,
  input  logic         out_req,
  input  logic         out_done,
  output logic         out_valid,
  output logic [63:0]  out_data,
  input  logic [1:0]   cfg_pilot_period,
  input  logic [4:0]   cfg_pilot_offset,
  input  logic [2:0]   cfg_smooth_shift,
  input  logic [15:0]  cfg_noise,
  input  logic [4:0]   cfg_wt_shift,
  input  logic [3:0]   cfg_out_shift,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [2:0]   bist_fail_mem,
  output logic [8:0]   bist_fail_addr
);

  localparam int BIST_CYCLES = 200;

  logic [63:0] buffer [2][256];
  int          part_size [2];
  logic        write_half;
  logic        read_half;
  logic        in_symbol;
  int          write_count;
  int          halves_used;
  int          symbols_closed;
  int          corrections;
  int          parts_read;
  int          read_count;
  int          pe_closes;
  int          residuals_sent;
  int          errors;
  int          res_timer;
  int          free_timer;
  int          pass_timer;
  int          bist_timer;
  logic [64:0] return_line [LATENCY];

  // reset through a port register, as in the partition
  logic reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = 4'b0000;
  assign res_data = 64'd0;
  assign bist_fail = 1'b0;
  assign bist_fail_mem = 3'd0;
  assign bist_fail_addr = 9'd0;

  // spine side of the port rules
  always @(posedge clk) begin
    if (reset_n && !bist_busy) begin
      if (out_req && in_valid) begin
        $display("ERROR %m: grant and bin in the same cycle");
        errors++;
      end
      if (out_req && (parts_read >= symbols_closed || corrections <= parts_read)) begin
        $display("ERROR %m: grant before close or correction");
        errors++;
      end
      if (out_req && read_count >= part_size[read_half]) begin
        $display("ERROR %m: grant beyond the part");
        errors++;
      end
      if (out_done && read_count != part_size[read_half]) begin
        $display("ERROR %m: out_done after %0d of %0d grants", read_count, part_size[read_half]);
        errors++;
      end
      if ((in_valid || in_close) && !in_symbol && halves_used == 2) begin
        $display("ERROR %m: symbol started without a free half");
        errors++;
      end
      if (in_valid && in_bin != 8'(write_count)) begin
        $display("ERROR %m: local bin %0d, expected %0d", in_bin, write_count);
        errors++;
      end
    end
  end

  // receive buffer
  always @(posedge clk) begin
    if (!reset_n || bist_busy) begin
      write_half <= 1'b0;
      in_symbol <= 1'b0;
      write_count <= 0;
      symbols_closed <= 0;
    end else begin
      if (in_valid) begin
        buffer[write_half][in_bin] <= in_data;
      end
      if (in_close) begin
        part_size[write_half] <= write_count + (in_valid ? 1 : 0);
        write_half <= !write_half;
        in_symbol <= 1'b0;
        write_count <= 0;
        symbols_closed <= symbols_closed + 1;
      end else if (in_valid) begin
        in_symbol <= 1'b1;
        write_count <= write_count + 1;
      end
    end
  end

  // residual a few cycles after each estimate close
  always @(posedge clk) begin
    if (!reset_n || bist_busy) begin
      res_valid <= 1'b0;
      res_timer <= 0;
      pe_closes <= 0;
      residuals_sent <= 0;
    end else begin
      res_valid <= 1'b0;
      if (pe_close) begin
        pe_closes <= pe_closes + 1;
      end
      if (res_timer > 0) begin
        res_timer <= res_timer - 1;
        if (res_timer == 1) begin
          res_valid <= 1'b1;
          residuals_sent <= residuals_sent + 1;
        end
      end else if (pe_closes > residuals_sent) begin
        res_timer <= 6;
      end
    end
  end

  // reads with a fixed latency
  always @(posedge clk) begin
    if (!reset_n || bist_busy) begin
      read_half <= 1'b0;
      parts_read <= 0;
      read_count <= 0;
      corrections <= 0;
      free_timer <= 0;
      in_free <= 1'b0;
      for (int i = 0; i < LATENCY; i++) begin
        return_line[i] <= 65'd0;
      end
    end else begin
      if (cpe_valid) begin
        corrections <= corrections + 1;
      end
      return_line[0] <= {out_req, buffer[read_half][8'(read_count)]};
      for (int i = 1; i < LATENCY; i++) begin
        return_line[i] <= return_line[i - 1];
      end
      if (out_req) begin
        read_count <= read_count + 1;
      end
      in_free <= 1'b0;
      if (out_done) begin
        read_half <= !read_half;
        read_count <= 0;
        parts_read <= parts_read + 1;
        free_timer <= 4;
      end else if (free_timer > 0) begin
        free_timer <= free_timer - 1;
        in_free <= free_timer == 1;
      end
    end
  end

  assign out_valid = return_line[LATENCY - 1][64];
  assign out_data = return_line[LATENCY - 1][63:0];

  assign halves_used = symbols_closed - parts_read + (in_symbol ? 1 : 0);

  // weight passes at a fixed interval
  always @(posedge clk) begin
    if (!reset_n || bist_busy) begin
      pass_timer <= 0;
      res_pass <= 1'b0;
    end else begin
      pass_timer <= (pass_timer == 2999) ? 0 : pass_timer + 1;
      res_pass <= pass_timer == 2999;
    end
  end

  // bist run of fixed length
  always @(posedge clk) begin
    if (!wsp_rst_n) begin
      bist_timer <= 0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_start && !bist_busy) begin
      bist_timer <= BIST_CYCLES;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
    end else if (bist_timer > 0) begin
      bist_timer <= bist_timer - 1;
      if (bist_timer == 1) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  logic unused;

  assign unused = ^{test_mode, scan_en, scan_in, pe_valid, pe_index, pe_data, cpe_half, cpe_cos, cpe_sin,
                    cfg_pilot_period, cfg_pilot_offset, cfg_smooth_shift, cfg_noise, cfg_wt_shift, cfg_out_shift};

endmodule
