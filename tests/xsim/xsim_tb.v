`timescale 1ns/1ps

module xsim_tb;

  localparam real HALF_PERIOD = 4.1665;
  localparam integer CORE_RESET_CYCLES = 3;
  localparam integer CTRL_RESET_CYCLES = 2;
  localparam integer WSP_RESET_CYCLES = 1;

  localparam integer RUN_CYCLES = 400;

  reg clk = 1'b0;
  reg rst_n;
  reg ctrl_rst_n;
  reg wsp_rst_n;

  // every input held at a known value
  reg in_valid = 1'b0;
  reg [63:0] in_data = 64'd0;
  reg [9:0] in_bin = 10'd0;
  reg in_pilot = 1'b0;
  reg in_sos = 1'b0;
  reg out_ready = 1'b1;
  reg axi_awvalid = 1'b0;
  reg [11:0] axi_awaddr = 12'd0;
  reg [2:0] axi_awprot = 3'd0;
  reg axi_wvalid = 1'b0;
  reg [31:0] axi_wdata = 32'd0;
  reg [3:0] axi_wstrb = 4'd0;
  reg axi_bready = 1'b1;
  reg axi_arvalid = 1'b0;
  reg [11:0] axi_araddr = 12'd0;
  reg [2:0] axi_arprot = 3'd0;
  reg axi_rready = 1'b1;
  reg wsp_en = 1'b0;
  reg wsp_select_wir = 1'b0;
  reg wsp_capture = 1'b0;
  reg wsp_shift = 1'b0;
  reg wsp_update = 1'b0;
  reg wsp_si = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [19:0] scan_in = 20'd0;

  wire ctrl_phase;
  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire [9:0] out_bin;
  wire out_pilot;
  wire out_sos;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire wsp_so;
  wire [19:0] scan_out;

  xpic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_phase(ctrl_phase),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bin(in_bin),
    .in_pilot(in_pilot),
    .in_sos(in_sos),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bin(out_bin),
    .out_pilot(out_pilot),
    .out_sos(out_sos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .wsp_rst_n(wsp_rst_n),
    .wsp_en(wsp_en),
    .wsp_select_wir(wsp_select_wir),
    .wsp_capture(wsp_capture),
    .wsp_shift(wsp_shift),
    .wsp_update(wsp_update),
    .wsp_si(wsp_si),
    .wsp_so(wsp_so),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = !clk;

  integer cycle = 0;
  integer checked = 0;
  integer errors = 0;
  integer unknown_at_start = 0;
  reg checking = 1'b0;
  reg quiet = 1'b0;

  function integer unknown(input [63:0] value, input integer width);
    integer position;
    begin
      unknown = 0;
      for (position = 0; position < width; position = position + 1) begin
        if (value[position] !== 1'b0 && value[position] !== 1'b1) begin
          unknown = 1;
        end
      end
    end
  endfunction

  task check(input [8*28-1:0] name, input [63:0] value, input integer width);
    begin
      if (unknown(value, width)) begin
        errors = errors + 1;
        if (!quiet && errors <= 20) begin
          $display("XSIM FAIL cycle %0d: %0s is %b", cycle, name, value[19:0] & ~(20'hFFFFF << width));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sampled at the falling edge, away from the design's edge
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      check("ctrl_phase", ctrl_phase, 1);
      check("in_ready", in_ready, 1);
      check("out_valid", out_valid, 1);
      check("axi_awready", axi_awready, 1);
      check("axi_wready", axi_wready, 1);
      check("axi_bvalid", axi_bvalid, 1);
      check("axi_bresp", axi_bresp, 2);
      check("axi_arready", axi_arready, 1);
      check("axi_rvalid", axi_rvalid, 1);
      check("axi_rresp", axi_rresp, 2);
      check("wsp_so", wsp_so, 1);
      check("scan_out", scan_out, 20);
      if (out_valid === 1'b1) begin
        check("out_data with out_valid", out_data, 64);
        check("out_bin with out_valid", {out_bin, out_pilot, out_sos}, 12);
      end
      if (axi_rvalid === 1'b1) begin
        check("axi_rdata with axi_rvalid", axi_rdata, 32);
      end
    end
  end

  integer i;

  initial begin
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wsp_rst_n = 1'b1;

    // the registers start unknown, which the first falling edge shows
    quiet = 1'b1;
    checking = 1'b1;
    @(negedge clk);
    #(HALF_PERIOD / 2);
    checking = 1'b0;
    quiet = 1'b0;
    unknown_at_start = errors;
    errors = 0;
    checked = 0;
    $display("%0d control outputs unknown before reset", unknown_at_start);

    // each reset low for exactly its minimum length
    @(posedge clk);
    #(HALF_PERIOD / 2);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wsp_rst_n = 1'b0;
    for (i = 1; i <= CORE_RESET_CYCLES; i = i + 1) begin
      @(posedge clk);
      #(HALF_PERIOD / 2);
      if (i == WSP_RESET_CYCLES) begin
        wsp_rst_n = 1'b1;
      end
      if (i == CTRL_RESET_CYCLES) begin
        ctrl_rst_n = 1'b1;
      end
    end
    rst_n = 1'b1;
    $display("resets released at cycle %0d", cycle);

    // Every reset has reached the output registers by the end of its minimum
    // length, so the check starts in the cycle of the last release.
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("%0d cycles checked, %0d unknown control outputs", checked, errors);
    if (unknown_at_start == 0) begin
      $display("XSIM FAIL: no control output was unknown before reset, so the bench sees no X");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XSIM PASS");
    end else begin
      $display("XSIM FAIL");
    end
    $finish;
  end

endmodule
