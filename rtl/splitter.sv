module splitter (
  input  logic        clk,
  input  logic        rst_n,

  // accepted bins from the input port
  input  logic        accept_valid,
  input  logic        accept_start,
  input  logic        accept_short,
  input  logic [9:0]  accept_bin,
  input  logic [63:0] accept_data,
  input  logic [41:0] active_config,

  // credit checks for the input port
  input  logic [3:0]  close_mask,
  output logic        hold_free,
  output logic        credit_ok_close,
  output logic        start_in_flight,

  // receive-buffer halves released by the partitions
  input  logic [3:0]  part_free,

  // next cycle's sends, for the output merger
  output logic [3:0]  deal_valid,

  // partition inputs, registered
  output logic [3:0]  part_valid,
  output logic [3:0]  part_close,
  output logic [7:0]  part_bin,
  output logic [63:0] part_data,
  output logic [41:0] part_config,

  // dealt stream for the pilot estimator
  output logic        stream_valid,
  output logic        stream_start,
  output logic [9:0]  stream_bin
);

  // Every bin spends one cycle in the hold register, so a bin 0 that ends
  // a short symbol is seen while the previous bin can still take the close.
  logic        hold_valid;
  logic        hold_start;
  logic [9:0]  hold_bin;
  logic [63:0] hold_data;

  logic        hold_last;
  logic        hold_first;
  logic        hold_leaves;
  logic        hold_close;
  logic [1:0]  hold_part;

  // credits, one per free receive-buffer half
  logic [1:0] credit [4];
  logic [3:0] credit_spend;
  logic [3:0] credit_present;
  logic [3:0] close_alone;

  // partition that took bins of the open symbol but no close yet
  logic       open_valid;
  logic [1:0] open_part;
  logic [3:0] open_close;

  assign hold_part = hold_bin[9:8];
  assign hold_last = hold_bin[7:0] == 8'd255;
  assign hold_first = hold_bin[7:0] == 8'd0;
  assign hold_leaves = hold_valid & (!hold_first | credit_present[hold_part]);
  assign hold_close = hold_last | (accept_valid & accept_short);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (accept_valid) begin
      hold_valid <= 1'b1;
    end else if (hold_leaves) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      hold_start <= accept_start;
      hold_bin <= accept_bin;
      hold_data <= accept_data;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      open_close[k] = accept_valid & accept_short & !hold_valid & open_valid & (open_part == 2'(k));
    end
  end

  assign close_alone = ((accept_valid & accept_short) ? close_mask : 4'b0000) | open_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_part <= 2'd0;
    end else if (hold_leaves) begin
      open_valid <= !hold_close;
      open_part <= hold_part;
    end else if (open_close != 4'b0000) begin
      open_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_present[k] = credit[k] != 2'd0;
      credit_spend[k] = (hold_leaves & hold_first & (hold_part == 2'(k))) | (close_alone[k] & !open_close[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        credit[k] <= 2'd2;
      end else begin
        credit[k] <= credit[k] - {1'b0, credit_spend[k]} + {1'b0, part_free[k]};
      end
    end
  end

  // the input port may only replace a bin that leaves in the same cycle
  assign hold_free = !hold_valid | hold_leaves;
  assign credit_ok_close = (close_mask & ~credit_present) == 4'b0000;

  // deal stage
  logic        deal_start;
  logic [3:0]  deal_close;
  logic [9:0]  deal_bin;
  logic [63:0] deal_data;
  logic [41:0] deal_config;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        deal_valid[k] <= 1'b0;
        deal_close[k] <= 1'b0;
      end else begin
        deal_valid[k] <= hold_leaves & (hold_part == 2'(k));
        deal_close[k] <= (hold_leaves & hold_close & (hold_part == 2'(k))) | close_alone[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_start <= 1'b0;
    end else begin
      deal_start <= hold_leaves & hold_start;
    end
  end

  always_ff @(posedge clk) begin
    deal_bin <= hold_bin;
    deal_data <= hold_data;
  end

  // The active set moves with bin 0, so every event of the previous symbol
  // still meets its own set at the partition ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_config <= active_config;
    end else if (hold_leaves & hold_start) begin
      deal_config <= active_config;
    end
  end

  // partition port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 4'b0000;
      part_close <= 4'b0000;
      stream_start <= 1'b0;
    end else begin
      part_valid <= deal_valid;
      part_close <= deal_close;
      stream_start <= deal_start;
    end
  end

  always_ff @(posedge clk) begin
    part_bin <= deal_bin[7:0];
    stream_bin <= deal_bin;
    part_data <= deal_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_config <= active_config;
    end else if (deal_start) begin
      part_config <= deal_config;
    end
  end

  assign stream_valid = |part_valid;

  // a bin 0 not yet taken by the phase loop
  assign start_in_flight = (hold_valid & hold_start) | deal_start | stream_start;

endmodule
