module refresh_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  part_pass,
  output logic [15:0] refresh_time,
  output logic [15:0] refresh_passes
);

  logic [3:0]  pass_seen;
  logic [15:0] elapsed [4];
  logic [15:0] last_time [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_seen <= 4'b0000;
    end else begin
      pass_seen <= part_pass;
    end
  end

  // cycles between pass ends, counted from reset for the first pass
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        elapsed[k] <= 16'd1;
        last_time[k] <= 16'd0;
      end else if (pass_seen[k]) begin
        elapsed[k] <= 16'd1;
        last_time[k] <= elapsed[k];
      end else if (elapsed[k] != 16'hFFFF) begin
        elapsed[k] <= elapsed[k] + 16'd1;
      end
    end
  end

  // longest of the four
  logic [15:0] longest_low;
  logic [15:0] longest_high;

  always_ff @(posedge clk) begin
    longest_low <= (last_time[0] > last_time[1]) ? last_time[0] : last_time[1];
    longest_high <= (last_time[2] > last_time[3]) ? last_time[2] : last_time[3];
    refresh_time <= (longest_low > longest_high) ? longest_low : longest_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_passes <= 16'd0;
    end else if (pass_seen[0] & (refresh_passes != 16'hFFFF)) begin
      refresh_passes <= refresh_passes + 16'd1;
    end
  end

endmodule
