`timescale 1ns / 1ps

module axi_csr_tb;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic        ctrl_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        clk_ctrl;
  logic        ctrl_reset_n;
  logic        ctrl_enable;
  logic        ctrl_phase;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [1:0]  cfg_pilot_period;
  logic [4:0]  cfg_pilot_offset;
  logic [2:0]  cfg_smooth_shift;
  logic [2:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [15:0] cfg_noise;
  logic [4:0]  cfg_wt_shift;
  logic [3:0]  cfg_out_shift;

  logic [3:0]  error_pulse;
  logic [15:0] refresh_time;
  logic [15:0] refresh_passes;
  logic [15:0] phase_correction;
  logic [15:0] phase_frequency;
  logic [31:0] symbol_count;

  ctrl_clock u_ctrl_clock (
    .clk(clk),
    .ctrl_rst_n(ctrl_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_ctrl(clk_ctrl),
    .ctrl_reset_n(ctrl_reset_n),
    .ctrl_enable(ctrl_enable),
    .ctrl_phase(ctrl_phase)
  );

  axi_csr dut (
    .clk(clk),
    .clk_ctrl(clk_ctrl),
    .ctrl_reset_n(ctrl_reset_n),
    .ctrl_enable(ctrl_enable),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'b000),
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
    .axi_arprot(3'b000),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cfg_pilot_period(cfg_pilot_period),
    .cfg_pilot_offset(cfg_pilot_offset),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .cfg_noise(cfg_noise),
    .cfg_wt_shift(cfg_wt_shift),
    .cfg_out_shift(cfg_out_shift),
    .pilot_error(error_pulse[0]),
    .short_error(error_pulse[1]),
    .bin_error(error_pulse[2]),
    .sos_error(error_pulse[3]),
    .refresh_time(refresh_time),
    .refresh_passes(refresh_passes),
    .phase_correction(phase_correction),
    .phase_frequency(phase_frequency),
    .symbol_count(symbol_count)
  );

  int errors = 0;
  int cycle = 0;

  task automatic error(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // inputs change 1 ns after a clk edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // clk_ctrl has an edge exactly where ctrl_phase was 1 in the cycle before
  logic ctrl_edge_seen = 1'b0;
  logic phase_middle = 1'b0;
  logic test_middle = 1'b0;

  int ctrl_edges = 0;
  int edges_before;

  always @(posedge clk_ctrl) begin
    ctrl_edge_seen = 1'b1;
    ctrl_edges++;
  end

  // configuration outputs and read data hold at the edge that ends cycle a+1
  logic [73:0] registers_before;

  function automatic logic [41:0] registers_now();
    return {cfg_pilot_period, cfg_pilot_offset, cfg_smooth_shift, cfg_kp_shift, cfg_ki_shift, cfg_noise, cfg_wt_shift, cfg_out_shift};
  endfunction

  // port low in cycle a: handshake outputs low from a+2 to c+2, gate open from a+1 to c+2
  logic [3:0] port_history = 4'hF;

  always @(negedge clk) begin
    port_history = {port_history[2:0], ctrl_rst_n};
    if (cycle > 4 && !test_mode && !test_middle) begin
      if (port_history[3:2] != 2'b11 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        error("handshake signal high in reset");
      end
      if (port_history[3:1] != 3'b111 && !ctrl_phase) error("ctrl_phase low in reset");
    end
    if (cycle > 2 && !test_mode && !test_middle && ctrl_edge_seen != phase_middle) error("clk_ctrl edge does not follow ctrl_phase");
    if (!test_mode && port_history[3:2] == 2'b10 && {registers_now(), axi_rdata} != registers_before) begin
      error("register changed at the edge before the reset");
    end
    registers_before = {registers_now(), axi_rdata};
    if (ctrl_enable != ctrl_phase) error("ctrl_phase differs from the gate enable");
    ctrl_edge_seen = 1'b0;
    phase_middle = ctrl_phase;
    test_middle = test_mode;
  end

  // handshakes seen at clk_ctrl edges
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic [31:0] read_result;

  always @(posedge clk_ctrl) begin
    if (axi_awvalid && axi_awready) aw_count++;
    if (axi_wvalid && axi_wready) w_count++;
    if (axi_bvalid && axi_bready) begin
      b_count++;
      if (axi_bresp != 2'b00) error("write response not OKAY");
    end
    if (axi_arvalid && axi_arready) ar_count++;
    if (axi_rvalid && axi_rready) begin
      r_count++;
      read_result = axi_rdata;
      if (axi_rresp != 2'b00) error("read response not OKAY");
    end
  end

  // master, aligned to clk_ctrl through ctrl_phase
  task automatic ctrl_step();
    @(posedge clk);
    while (!phase_middle) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic drive_aw(logic [11:0] address, int delay);
    int target;
    repeat (delay) ctrl_step();
    target = aw_count + 1;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    while (aw_count < target) ctrl_step();
    axi_awvalid = 1'b0;
  endtask

  task automatic drive_w(logic [31:0] data, logic [3:0] strobe, int delay);
    int target;
    repeat (delay) ctrl_step();
    target = w_count + 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    while (w_count < target) ctrl_step();
    axi_wvalid = 1'b0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int aw_delay = 0, int w_delay = 0);
    int target;
    target = b_count + 1;
    fork
      drive_aw(address, aw_delay);
      drive_w(data, strobe, w_delay);
    join
    while (b_count < target) ctrl_step();
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int target;
    target = ar_count + 1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (ar_count < target) ctrl_step();
    axi_arvalid = 1'b0;
    target = r_count + 1;
    while (r_count < target) ctrl_step();
    data = read_result;
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) error($sformatf("%s: read 0x%08x at 0x%03x, expected 0x%08x", name, value, address, expected));
  endtask

  task automatic check_reset_values(string name);
    check_read(12'h000, 32'h5850_4943, {name, " ID"});
    check_read(12'h004, 32'h0000_0200, {name, " PILOT"});
    check_read(12'h008, 32'h0000_0002, {name, " SMOOTH"});
    check_read(12'h00C, 32'h0000_0401, {name, " LOOP"});
    check_read(12'h010, 32'h0000_0100, {name, " NOISE"});
    check_read(12'h014, 32'h0000_0A12, {name, " SCALE"});
    check_read(12'h018, 32'h0000_0000, {name, " STATUS"});
    if (cfg_pilot_period != 2'd0 || cfg_pilot_offset != 5'd2 || cfg_smooth_shift != 3'd2 || cfg_kp_shift != 3'd1
        || cfg_ki_shift != 4'd4 || cfg_noise != 16'd256 || cfg_wt_shift != 5'd18 || cfg_out_shift != 4'd10) begin
      error({name, ": configuration outputs not at reset values"});
    end
  endtask

  // error pulse in the clk cycle that ends with or without a clk_ctrl edge
  task automatic pulse_error(logic [3:0] bits, logic at_ctrl_edge);
    step();
    while (ctrl_enable != at_ctrl_edge) step();
    error_pulse = bits;
    step();
    error_pulse = 4'b0000;
  endtask

  task automatic reset_control(int length);
    ctrl_rst_n = 1'b0;
    repeat (length) step();
    ctrl_rst_n = 1'b1;
  endtask

  logic [31:0] value;
  int release_cycle;
  int first_accept;
  int counts_before [3];

  initial begin
    ctrl_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = 12'h000;
    axi_araddr = 12'h000;
    axi_wdata = 32'd0;
    axi_wstrb = 4'h0;
    error_pulse = 4'b0000;
    refresh_time = 16'd0;
    refresh_passes = 16'd0;
    phase_correction = 16'd0;
    phase_frequency = 16'd0;
    symbol_count = 32'd0;

    // minimum reset length from an unknown start
    repeat (2) step();
    ctrl_rst_n = 1'b1;
    repeat (4) step();
    if (^{axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, ctrl_phase} === 1'bx
        || ^{cfg_pilot_period, cfg_pilot_offset, cfg_smooth_shift, cfg_kp_shift, cfg_ki_shift, cfg_noise, cfg_wt_shift, cfg_out_shift} === 1'bx) begin
      error("unknown output after reset");
    end

    // reset values and unused addresses
    check_reset_values("reset");
    check_read(12'h028, 32'd0, "unused");
    check_read(12'hFFC, 32'd0, "unused top");

    // full words
    write(12'h004, 32'hFFFF_FFFF);
    check_read(12'h004, 32'h0000_1F03, "PILOT all ones");
    write(12'h008, 32'h0000_0005);
    check_read(12'h008, 32'h0000_0005, "SMOOTH");
    write(12'h00C, 32'h0000_0B06);
    check_read(12'h00C, 32'h0000_0B06, "LOOP");
    write(12'h010, 32'h1234_ABCD);
    check_read(12'h010, 32'h0000_ABCD, "NOISE");
    write(12'h014, 32'h0000_0F1F);
    check_read(12'h014, 32'h0000_0F1F, "SCALE");
    if (cfg_pilot_period != 2'd3 || cfg_pilot_offset != 5'd31 || cfg_smooth_shift != 3'd5 || cfg_kp_shift != 3'd6
        || cfg_ki_shift != 4'd11 || cfg_noise != 16'hABCD || cfg_wt_shift != 5'd31 || cfg_out_shift != 4'd15) begin
      error("configuration outputs do not follow the registers");
    end

    // writes to read-only and unused addresses are ignored
    write(12'h000, 32'h0);
    write(12'h01C, 32'hFFFF_FFFF);
    write(12'h100, 32'hFFFF_FFFF);
    check_read(12'h000, 32'h5850_4943, "ID after write");
    check_read(12'h100, 32'd0, "unused after write");

    // byte strobes
    write(12'h010, 32'h0000_1111, 4'b0001);
    check_read(12'h010, 32'h0000_AB11, "NOISE low byte");
    write(12'h010, 32'h0000_2222, 4'b0010);
    check_read(12'h010, 32'h0000_2211, "NOISE high byte");
    write(12'h010, 32'hFFFF_FFFF, 4'b1100);
    check_read(12'h010, 32'h0000_2211, "NOISE upper strobes");
    write(12'h004, 32'h0000_0501, 4'b0001);
    check_read(12'h004, 32'h0000_1F01, "PILOT period byte");
    write(12'h004, 32'h0000_0501, 4'b0010);
    check_read(12'h004, 32'h0000_0501, "PILOT offset byte");
    write(12'h014, 32'h0000_0203, 4'b0000);
    check_read(12'h014, 32'h0000_0F1F, "SCALE no strobe");

    // address and data in either order
    write(12'h008, 32'h0000_0001, 4'hF, 0, 3);
    check_read(12'h008, 32'h0000_0001, "W after AW");
    write(12'h008, 32'h0000_0003, 4'hF, 4, 0);
    check_read(12'h008, 32'h0000_0003, "AW after W");
    write(12'h008, 32'h0000_0007, 4'hF, 1, 1);
    check_read(12'h008, 32'h0000_0007, "AW with W");

    // response held by the master
    axi_bready = 1'b0;
    fork
      write(12'h008, 32'h0000_0004);
      begin
        repeat (5) ctrl_step();
        axi_bready = 1'b1;
      end
    join
    check_read(12'h008, 32'h0000_0004, "delayed response");

    // read and write of one register at the same edge return the old value
    ctrl_step();
    counts_before = '{aw_count, w_count, ar_count};
    axi_awaddr = 12'h010;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h0000_5A5A;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_araddr = 12'h010;
    axi_arvalid = 1'b1;
    ctrl_step();
    if (aw_count != counts_before[0] + 1 || w_count != counts_before[1] + 1 || ar_count != counts_before[2] + 1) begin
      error("same-edge handshakes not accepted together");
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    repeat (3) ctrl_step();
    if (read_result != 32'h0000_2211) error($sformatf("same-edge read returned 0x%08x", read_result));
    check_read(12'h010, 32'h0000_5A5A, "after same-edge write");

    // status bits from pulses in both clk phases
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int phase = 0; phase < 2; phase++) begin
        pulse_error(4'(1 << bit_index), 1'(phase));
        check_read(12'h018, 32'(1 << bit_index), $sformatf("STATUS bit %0d phase %0d", bit_index, phase));
        write(12'h018, 32'h0000_000F);
        check_read(12'h018, 32'h0, "STATUS cleared");
      end
    end

    // W1C clears only the ones written
    pulse_error(4'b1111, 1'b1);
    write(12'h018, 32'h0000_0005);
    check_read(12'h018, 32'h0000_000A, "STATUS partial clear");
    write(12'h018, 32'h0000_000A, 4'b0010);
    check_read(12'h018, 32'h0000_000A, "STATUS clear without strobe");
    write(12'h018, 32'h0000_000A);

    // W1C against a hardware set at the commit edge, from both clk phases
    for (int phase = 0; phase < 2; phase++) begin
      pulse_error(4'b0010, 1'b1);
      ctrl_step();
      axi_awaddr = 12'h018;
      axi_awvalid = 1'b1;
      axi_wdata = 32'h0000_0002;
      axi_wstrb = 4'hF;
      axi_wvalid = 1'b1;
      ctrl_step();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      if (phase == 0) begin
        error_pulse = 4'b0010;
        step();
        error_pulse = 4'b0000;
      end else begin
        step();
        error_pulse = 4'b0010;
        step();
        error_pulse = 4'b0000;
      end
      repeat (3) ctrl_step();
      check_read(12'h018, 32'h0000_0002, $sformatf("set wins over clear, phase %0d", phase));
      write(12'h018, 32'h0000_0002);
      check_read(12'h018, 32'h0, "clear after set");
    end

    // status inputs from the core
    refresh_time = 16'h1234;
    refresh_passes = 16'h0042;
    phase_correction = 16'hBEEF;
    phase_frequency = 16'h8001;
    symbol_count = 32'hDEAD_0123;
    check_read(12'h01C, 32'h0042_1234, "REFRESH");
    check_read(12'h020, 32'h8001_BEEF, "PHASE");
    check_read(12'h024, 32'hDEAD_0123, "SYMBOLS");

    // core reset: status inputs return to zero, registers and accesses unaffected
    refresh_time = 16'd0;
    refresh_passes = 16'd0;
    phase_correction = 16'd0;
    phase_frequency = 16'd0;
    symbol_count = 32'd0;
    write(12'h008, 32'h0000_0006);
    check_read(12'h008, 32'h0000_0006, "write during core reset");
    check_read(12'h024, 32'd0, "SYMBOLS in core reset");

    // control reset at its minimum length in every clk cycle of a write and a read
    for (int offset = 0; offset < 8; offset++) begin
      write(12'h014, 32'h0000_0305);
      pulse_error(4'b0100, 1'b0);
      ctrl_step();
      fork
        begin
          axi_awaddr = 12'h00C;
          axi_awvalid = 1'b1;
          axi_wdata = 32'h0000_0707;
          axi_wstrb = 4'hF;
          axi_wvalid = 1'b1;
          axi_araddr = 12'h014;
          axi_arvalid = 1'b1;
        end
        begin
          repeat (offset) step();
          reset_control(2);
        end
      join
      // valid stays high through the reset, so the first access comes right after it
      release_cycle = cycle;
      first_accept = -1;
      while (first_accept < 0) begin
        step();
        if (cycle > release_cycle + 20) first_accept = 0;
        if (ctrl_reset_n && axi_awready && axi_arready) first_accept = cycle;
      end
      ctrl_step();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      repeat (4) ctrl_step();
      if (first_accept - release_cycle != 3) error($sformatf("reset at offset %0d: ready %0d cycles after release", offset, first_accept - release_cycle));
      if (read_result != 32'h0000_0A12) error($sformatf("reset at offset %0d: first read 0x%08x, expected the reset value", offset, read_result));
      check_read(12'h00C, 32'h0000_0707, $sformatf("first write after reset at offset %0d", offset));
      check_read(12'h018, 32'h0, $sformatf("STATUS after reset at offset %0d", offset));
      write(12'h00C, 32'h0000_0401);
      check_reset_values($sformatf("reset at offset %0d", offset));
    end

    // test mode holds the gate open and bypasses the synchronizer
    test_mode = 1'b1;
    step();
    edges_before = ctrl_edges;
    repeat (8) step();
    if (ctrl_edges != edges_before + 8) error($sformatf("%0d clk_ctrl edges in 8 cycles of test mode", ctrl_edges - edges_before));
    step();
    ctrl_rst_n = 1'b0;
    #1;
    if (ctrl_reset_n) error("synchronizer not bypassed in test mode");
    step();
    ctrl_rst_n = 1'b1;
    #1;
    if (!ctrl_reset_n) error("synchronizer not bypassed in test mode");
    test_mode = 1'b0;
    reset_control(2);
    repeat (4) step();
    check_reset_values("after test mode");

    if (errors == 0) begin
      $display("PASS axi_csr_tb");
    end else begin
      $fatal(1, "FAIL axi_csr_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "axi_csr_tb timed out");
  end

endmodule
