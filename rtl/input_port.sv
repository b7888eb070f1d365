module input_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_next,

  // west edge pins
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [9:0]  in_bin,
  input  logic        in_pilot,
  input  logic        in_sos,

  // configuration, pilot pattern in [6:0]
  input  logic [41:0] csr_config,
  output logic [41:0] active_config,

  // stall conditions
  input  logic        theta_ready,
  input  logic        start_in_flight,
  input  logic        hold_free,
  input  logic        credit_ok_close,
  output logic [3:0]  close_mask,

  // accepted bins to the splitter
  output logic        accept_valid,
  output logic        accept_start,
  output logic        accept_short,
  output logic [9:0]  accept_bin,
  output logic [63:0] accept_data,

  // sticky error events
  output logic        pilot_error,
  output logic        short_error,
  output logic        bin_error,
  output logic        sos_error
);

  // pin registers
  logic        pin_valid;
  logic [63:0] pin_data;
  logic [9:0]  pin_bin;
  logic        pin_pilot;
  logic        pin_sos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_bin <= in_bin;
    pin_pilot <= in_pilot;
    pin_sos <= in_sos;
  end

  // skid buffer, two entries behind the pin registers
  logic [75:0] skid_entry [2];
  logic [1:0]  skid_count;
  logic [75:0] pin_entry;
  logic [75:0] head;
  logic        head_valid;
  logic        take;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;

  assign pin_entry = {pin_sos, pin_pilot, pin_bin, pin_data};
  assign head = (skid_count != 2'd0) ? skid_entry[0] : pin_entry;
  assign head_valid = (skid_count != 2'd0) | pin_valid;

  assign skid_pop = (skid_count != 2'd0) & take;
  assign skid_push = pin_valid & !((skid_count == 2'd0) & take);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_entry[0] <= skid_entry[1];
    end
    if (skid_push) begin
      if (skid_count_next == 2'd2) begin
        skid_entry[1] <= pin_entry;
      end else begin
        skid_entry[0] <= pin_entry;
      end
    end
  end

  // Ready is set for the next cycle only if the skid buffer can also take
  // the bin that may already be in the pin registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= run_next & ({1'b0, skid_count_next} + {2'b00, in_valid & in_ready} <= 3'd1);
    end
  end

  // head fields
  logic [63:0] head_data;
  logic [9:0]  head_bin;
  logic        head_pilot;
  logic        head_sos;

  assign head_data = head[63:0];
  assign head_bin = head[73:64];
  assign head_pilot = head[74];
  assign head_sos = head[75];

  // symbol state
  logic       symbol_open;
  logic [9:0] bin_count;
  logic [1:0] symbols_started;

  logic       head_start;
  logic       head_bin_in_symbol;
  logic       head_discard;
  logic       theta_ok;
  logic       start_ok;

  assign head_start = head_valid & head_sos;
  assign head_bin_in_symbol = head_valid & !head_sos & symbol_open;
  assign head_discard = head_valid & !head_sos & !symbol_open;

  // predictions exist for symbols 0 and 1 from reset
  assign theta_ok = (symbols_started != 2'd2) | (theta_ready & !start_in_flight);
  assign start_ok = hold_free & (!symbol_open | credit_ok_close) & theta_ok;

  assign take = head_discard | (head_bin_in_symbol & hold_free) | (head_start & start_ok);

  // partitions that a short symbol never reached
  assign close_mask[0] = 1'b0;
  assign close_mask[1] = symbol_open & (bin_count <= 10'd256);
  assign close_mask[2] = symbol_open & (bin_count <= 10'd512);
  assign close_mask[3] = symbol_open & (bin_count <= 10'd768);

  assign accept_valid = take & !head_discard;
  assign accept_start = head_sos;
  assign accept_short = head_sos & symbol_open;
  assign accept_bin = head_sos ? 10'd0 : bin_count;
  assign accept_data = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      bin_count <= 10'd0;
      symbols_started <= 2'd0;
    end else if (accept_valid) begin
      if (head_sos) begin
        symbol_open <= 1'b1;
        bin_count <= 10'd1;
        if (symbols_started != 2'd2) begin
          symbols_started <= symbols_started + 2'd1;
        end
      end else if (bin_count == 10'd1023) begin
        symbol_open <= 1'b0;
        bin_count <= 10'd0;
      end else begin
        bin_count <= bin_count + 10'd1;
      end
    end
  end

  // active set, copied when bin 0 is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_config <= csr_config;
    end else if (accept_valid & head_sos) begin
      active_config <= csr_config;
    end
  end

  // checks one cycle after acceptance, against the updated active set
  logic       check_valid;
  logic [4:0] check_local;
  logic       check_pilot;
  logic       expected_pilot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_local <= accept_bin[4:0];
    check_pilot <= head_pilot;
  end

  pilot_pattern u_pattern (
    .period(active_config[1:0]),
    .offset(active_config[6:2]),
    .local_bin(check_local),
    .pilot(expected_pilot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_error <= 1'b0;
      short_error <= 1'b0;
      bin_error <= 1'b0;
      sos_error <= 1'b0;
    end else begin
      pilot_error <= check_valid & (check_pilot != expected_pilot);
      short_error <= accept_valid & accept_short;
      bin_error <= accept_valid & (head_bin != accept_bin);
      sos_error <= take & head_discard;
    end
  end

endmodule
