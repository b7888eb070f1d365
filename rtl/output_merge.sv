module output_merge #(
  parameter int QUEUE_DEPTH = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_next,
  input  logic         scan_en,

  // partition input ports, for part sizes and closes
  input  logic [3:0]   part_valid,
  input  logic [3:0]   part_close,
  input  logic [7:0]   part_bin,
  input  logic [6:0]   part_pattern,
  input  logic [3:0]   deal_valid,

  // correction sent to the partitions
  input  logic         cpe_valid,

  // read grants and returned bins
  output logic [3:0]   out_req,
  output logic [3:0]   out_done,
  input  logic [3:0]   part_out_valid,
  input  logic [255:0] part_out_data,

  // east edge pins
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [9:0]   out_bin,
  output logic         out_pilot,
  output logic         out_sos,

  // SYMBOLS register
  output logic [31:0]  symbol_count
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_LAST = POINTER_WIDTH'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] COUNT_FULL = COUNT_WIDTH'(QUEUE_DEPTH);

  // bins of the partition that is still open, for a close that comes alone
  logic       open_valid;
  logic [1:0] open_part;
  logic [8:0] open_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (part_valid != 4'b0000) begin
      open_valid <= (part_valid & part_close) == 4'b0000;
    end else if ((part_close & (4'b0001 << open_part)) != 4'b0000) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid != 4'b0000) begin
      open_size <= {1'b0, part_bin} + 9'd1;
      open_part <= {part_valid[3] | part_valid[2], part_valid[3] | part_valid[1]};
    end
  end

  // closed parts, two per partition, {offset, period, size}
  logic [15:0] part_entry [4][2];
  logic [1:0]  part_count [4];
  logic [3:0]  part_pop;
  logic [8:0]  close_size [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (part_valid[k]) begin
        close_size[k] = {1'b0, part_bin} + 9'd1;
      end else if (open_valid & (open_part == 2'(k))) begin
        close_size[k] = open_size;
      end else begin
        close_size[k] = 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        part_count[k] <= 2'd0;
      end else begin
        part_count[k] <= part_count[k] + {1'b0, part_close[k]} - {1'b0, part_pop[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (part_pop[k]) begin
        part_entry[k][0] <= part_entry[k][1];
      end
      if (part_close[k]) begin
        if (part_count[k] - {1'b0, part_pop[k]} == 2'd0) begin
          part_entry[k][0] <= {part_pattern, close_size[k]};
        end else begin
          part_entry[k][1] <= {part_pattern, close_size[k]};
        end
      end
    end
  end

  // grant sequencer
  logic [1:0]             grant_part;
  logic [7:0]             grant_local;
  logic [1:0]             corrections;
  logic [COUNT_WIDTH-1:0] reserved;

  logic [15:0] head;
  logic [8:0]  head_size;
  logic        head_present;
  logic        part_ready;
  logic        part_empty;
  logic        grant_last;
  logic        grant;
  logic        finish;
  logic        queue_read;
  logic        grant_pilot;

  assign head = part_entry[grant_part][0];
  assign head_size = head[8:0];
  assign head_present = part_count[grant_part] != 2'd0;
  assign part_ready = head_present & (corrections != 2'd0);
  assign part_empty = head_size == 9'd0;
  assign grant_last = {1'b0, grant_local} == head_size - 9'd1;

  // never a grant to the partition that receives a bin in the same cycle
  assign grant = part_ready & !part_empty & (reserved < COUNT_FULL) & !deal_valid[grant_part];
  assign finish = part_ready & (part_empty | (grant & grant_last));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      part_pop[k] = finish & (grant_part == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_part <= 2'd0;
      grant_local <= 8'd0;
    end else if (finish) begin
      grant_part <= grant_part + 2'd1;
      grant_local <= 8'd0;
    end else if (grant) begin
      grant_local <= grant_local + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrections <= 2'd0;
    end else begin
      corrections <= corrections + {1'b0, cpe_valid} - {1'b0, finish & (grant_part == 2'd3)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_WIDTH'(grant) - COUNT_WIDTH'(queue_read);
    end
  end

  // grants and part ends to the partitions
  logic [3:0] done_after_grant;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        out_req[k] <= 1'b0;
        done_after_grant[k] <= 1'b0;
        out_done[k] <= 1'b0;
      end else begin
        out_req[k] <= grant & (grant_part == 2'(k));
        done_after_grant[k] <= grant & grant_last & (grant_part == 2'(k));
        out_done[k] <= done_after_grant[k] | (finish & part_empty & (grant_part == 2'(k)));
      end
    end
  end

  pilot_pattern u_pattern (
    .period(head[10:9]),
    .offset(head[15:11]),
    .local_bin(grant_local[4:0]),
    .pilot(grant_pilot)
  );

  // returned bins, merged and registered
  logic        return_valid;
  logic [63:0] return_data;
  logic [63:0] return_merged;

  always_comb begin
    return_merged = 64'd0;
    for (int k = 0; k < 4; k++) begin
      return_merged = return_merged | (part_out_valid[k] ? part_out_data[64*k +: 64] : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |part_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= return_merged;
  end

  // output queue, a slot is taken at the grant and filled on return
  logic [63:0]              queue_data [QUEUE_DEPTH];
  logic [3:0]               queue_tag [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] grant_pointer;
  logic [POINTER_WIDTH-1:0] return_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
      return_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (grant) begin
        grant_pointer <= (grant_pointer == POINTER_LAST) ? '0 : grant_pointer + 1'b1;
      end
      if (return_valid) begin
        return_pointer <= (return_pointer == POINTER_LAST) ? '0 : return_pointer + 1'b1;
      end
      if (queue_read) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(return_valid) - COUNT_WIDTH'(queue_read);
    end
  end

  // tag written one cycle after its grant, from registers
  logic                     tag_write;
  logic [POINTER_WIDTH-1:0] tag_slot;
  logic [3:0]               tag_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= grant;
    end
  end

  always_ff @(posedge clk) begin
    tag_slot <= grant_pointer;
    tag_value <= {grant_pilot, grant_part, grant_local == 8'd0};
  end

  // each slot has its own clock gates in place of load multiplexers
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : gen_slot
    logic        data_clock;
    logic        tag_clock;
    logic [63:0] data_entry;
    logic [3:0]  tag_entry;

    clock_gate u_data_gate (
      .clk(clk),
      .enable(return_valid & (return_pointer == POINTER_WIDTH'(slot))),
      .test_en(scan_en),
      .gclk(data_clock)
    );

    clock_gate u_tag_gate (
      .clk(clk),
      .enable(tag_write & (tag_slot == POINTER_WIDTH'(slot))),
      .test_en(scan_en),
      .gclk(tag_clock)
    );

    always_ff @(posedge data_clock) begin
      data_entry <= return_data;
    end

    always_ff @(posedge tag_clock) begin
      tag_entry <= tag_value;
    end

    assign queue_data[slot] = data_entry;
    assign queue_tag[slot] = tag_entry;
  end

  // two staging entries between the queue and the pins, out_ready reaches
  // only the pin registers and the staging read side
  logic [63:0] stage_data [2];
  logic [10:0] stage_tag [2];
  logic [1:0]  stage_valid;
  logic        stage_write_pointer;
  logic        stage_read_pointer;
  logic        pin_load;
  logic        stage_pop;

  assign queue_read = (stored != '0) & (stage_valid != 2'b11);

  // the slot keeps partition, pilot and first-bin flags, the index counts up within a part
  logic [3:0]  read_tag;
  logic [7:0]  read_local;
  logic [7:0]  slot_local;

  assign read_tag = queue_tag[read_pointer];
  assign slot_local = read_tag[0] ? 8'd0 : read_local + 8'd1;

  always_ff @(posedge clk) begin
    if (queue_read) begin
      read_local <= slot_local;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read && !stage_write_pointer) begin
      stage_data[0] <= queue_data[read_pointer];
      stage_tag[0] <= {read_tag[3:1], slot_local};
    end
    if (queue_read && stage_write_pointer) begin
      stage_data[1] <= queue_data[read_pointer];
      stage_tag[1] <= {read_tag[3:1], slot_local};
    end
  end

  // pin registers load on out_ready or when empty
  assign pin_load = out_ready | !out_valid;
  assign stage_pop = pin_load & stage_valid[stage_read_pointer];

  // out_valid falls with in_ready, one cycle ahead of the datapath reset
  always_ff @(posedge clk) begin
    if (!rst_n || !run_next) begin
      out_valid <= 1'b0;
      stage_valid <= 2'b00;
      stage_write_pointer <= 1'b0;
      stage_read_pointer <= 1'b0;
    end else begin
      if (pin_load) begin
        out_valid <= stage_valid[stage_read_pointer];
      end
      for (int e = 0; e < 2; e++) begin
        if (queue_read && stage_write_pointer == 1'(e)) begin
          stage_valid[e] <= 1'b1;
        end else if (stage_pop && stage_read_pointer == 1'(e)) begin
          stage_valid[e] <= 1'b0;
        end
      end
      if (queue_read) begin
        stage_write_pointer <= !stage_write_pointer;
      end
      if (stage_pop) begin
        stage_read_pointer <= !stage_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_load) begin
      out_data <= stage_data[stage_read_pointer];
      out_bin <= stage_tag[stage_read_pointer][9:0];
      out_pilot <= stage_tag[stage_read_pointer][10];
      out_sos <= stage_tag[stage_read_pointer][9:0] == 10'd0;
    end
  end

  // symbols closed since the datapath reset, the upper half steps with a
  // flag registered one cycle ahead to keep the carry chain short
  logic [15:0] count_low_next;
  logic        count_low_full;

  assign count_low_next = symbol_count[15:0] + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 32'd0;
      count_low_full <= 1'b0;
    end else if (part_close[3]) begin
      symbol_count[15:0] <= count_low_next;
      count_low_full <= count_low_next == 16'hFFFF;
      if (count_low_full) begin
        symbol_count[31:16] <= symbol_count[31:16] + 16'd1;
      end
    end
  end

endmodule
