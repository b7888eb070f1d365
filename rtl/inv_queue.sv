module inv_queue #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [4:0]       count
);

  localparam int INDEX = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [INDEX-1:0] read_index;
  logic [INDEX-1:0] write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX'(DEPTH - 1)) ? '0 : write_index + INDEX'(1);
      end
      if (pop) begin
        read_index <= (read_index == INDEX'(DEPTH - 1)) ? '0 : read_index + INDEX'(1);
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // one clock gate per entry instead of a load multiplexer per bit
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_index == INDEX'(i)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_index];

endmodule
