module xpic_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,
  output logic        ctrl_phase,

  // fft input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [9:0]  in_bin,
  input  logic        in_pilot,
  input  logic        in_sos,

  // demapper output
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [9:0]  out_bin,
  output logic        out_pilot,
  output logic        out_sos,

  // axi4-lite on clk_ctrl
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // test access
  input  logic        wsp_rst_n,
  input  logic        wsp_en,
  input  logic        wsp_select_wir,
  input  logic        wsp_capture,
  input  logic        wsp_shift,
  input  logic        wsp_update,
  input  logic        wsp_si,
  output logic        wsp_so,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // A partition answers out_req at its port with out_valid 12 cycles later
  // and the spine adds 3 cycles, so 16 queue slots sustain one grant per cycle.
  localparam int PART_LATENCY = 12;
  localparam int QUEUE_DEPTH = PART_LATENCY + 4;

  // resets and control clock
  logic core_reset_n;
  logic wsp_reset_n;
  logic clk_ctrl;
  logic ctrl_reset_n;
  logic ctrl_enable;
  logic run_next;
  logic datapath_reset_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_wsp_reset (
    .clk(clk),
    .rst_n_in(wsp_rst_n),
    .test_mode(test_mode),
    .rst_n_out(wsp_reset_n)
  );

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

  // bist start and status
  logic        bist_start;
  logic [3:0]  bist_busy;
  logic [3:0]  bist_done;
  logic [3:0]  bist_fail;
  logic [11:0] bist_fail_mem;
  logic [35:0] bist_fail_addr;

  wsp_wrapper u_wsp_wrapper (
    .clk(clk),
    .wsp_rst_n(wsp_reset_n),
    .wsp_en(wsp_en),
    .wsp_select_wir(wsp_select_wir),
    .wsp_capture(wsp_capture),
    .wsp_shift(wsp_shift),
    .wsp_update(wsp_update),
    .wsp_si(wsp_si),
    .wsp_so(wsp_so),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_mem(bist_fail_mem),
    .bist_fail_addr(bist_fail_addr)
  );

  spine_reset u_spine_reset (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .wsp_reset_n(wsp_reset_n),
    .test_mode(test_mode),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .run_next(run_next),
    .datapath_reset_n(datapath_reset_n)
  );

  // configuration and status registers
  logic [1:0]  csr_pilot_period;
  logic [4:0]  csr_pilot_offset;
  logic [2:0]  csr_smooth_shift;
  logic [2:0]  csr_kp_shift;
  logic [3:0]  csr_ki_shift;
  logic [15:0] csr_noise;
  logic [4:0]  csr_wt_shift;
  logic [3:0]  csr_out_shift;
  logic        pilot_error;
  logic        short_error;
  logic        bin_error;
  logic        sos_error;
  logic [15:0] refresh_time;
  logic [15:0] refresh_passes;
  logic [31:0] status_phase;
  logic [31:0] symbol_count;

  axi_csr u_axi_csr (
    .clk(clk),
    .clk_ctrl(clk_ctrl),
    .ctrl_reset_n(ctrl_reset_n),
    .ctrl_enable(ctrl_enable),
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
    .cfg_pilot_period(csr_pilot_period),
    .cfg_pilot_offset(csr_pilot_offset),
    .cfg_smooth_shift(csr_smooth_shift),
    .cfg_kp_shift(csr_kp_shift),
    .cfg_ki_shift(csr_ki_shift),
    .cfg_noise(csr_noise),
    .cfg_wt_shift(csr_wt_shift),
    .cfg_out_shift(csr_out_shift),
    .pilot_error(pilot_error),
    .short_error(short_error),
    .bin_error(bin_error),
    .sos_error(sos_error),
    .refresh_time(refresh_time),
    .refresh_passes(refresh_passes),
    .phase_correction(status_phase[15:0]),
    .phase_frequency(status_phase[31:16]),
    .symbol_count(symbol_count)
  );

  // configuration sets, pilot pattern in the low bits
  logic [41:0] csr_config;
  logic [41:0] active_config;
  logic [41:0] part_config;
  logic [1:0]  cfg_pilot_period;
  logic [4:0]  cfg_pilot_offset;
  logic [2:0]  cfg_smooth_shift;
  logic [2:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [15:0] cfg_noise;
  logic [4:0]  cfg_wt_shift;
  logic [3:0]  cfg_out_shift;

  assign csr_config = {csr_out_shift, csr_wt_shift, csr_noise, csr_ki_shift, csr_kp_shift, csr_smooth_shift, csr_pilot_offset, csr_pilot_period};
  assign {cfg_out_shift, cfg_wt_shift, cfg_noise, cfg_ki_shift, cfg_kp_shift, cfg_smooth_shift, cfg_pilot_offset, cfg_pilot_period} = part_config;

  // input port
  logic        theta_ready;
  logic        start_in_flight;
  logic        hold_free;
  logic        credit_ok_close;
  logic [3:0]  close_mask;
  logic        accept_valid;
  logic        accept_start;
  logic        accept_short;
  logic [9:0]  accept_bin;
  logic [63:0] accept_data;

  input_port u_input_port (
    .clk(clk),
    .rst_n(datapath_reset_n),
    .run_next(run_next),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_bin(in_bin),
    .in_pilot(in_pilot),
    .in_sos(in_sos),
    .csr_config(csr_config),
    .active_config(active_config),
    .theta_ready(theta_ready),
    .start_in_flight(start_in_flight),
    .hold_free(hold_free),
    .credit_ok_close(credit_ok_close),
    .close_mask(close_mask),
    .accept_valid(accept_valid),
    .accept_start(accept_start),
    .accept_short(accept_short),
    .accept_bin(accept_bin),
    .accept_data(accept_data),
    .pilot_error(pilot_error),
    .short_error(short_error),
    .bin_error(bin_error),
    .sos_error(sos_error)
  );

  // splitter
  logic [3:0]  part_free;
  logic [3:0]  deal_valid;
  logic [3:0]  part_valid;
  logic [3:0]  part_close;
  logic [7:0]  part_bin;
  logic [63:0] part_data;
  logic        stream_valid;
  logic        stream_start;
  logic [9:0]  stream_bin;

  splitter u_splitter (
    .clk(clk),
    .rst_n(datapath_reset_n),
    .accept_valid(accept_valid),
    .accept_start(accept_start),
    .accept_short(accept_short),
    .accept_bin(accept_bin),
    .accept_data(accept_data),
    .active_config(active_config),
    .close_mask(close_mask),
    .hold_free(hold_free),
    .credit_ok_close(credit_ok_close),
    .start_in_flight(start_in_flight),
    .part_free(part_free),
    .deal_valid(deal_valid),
    .part_valid(part_valid),
    .part_close(part_close),
    .part_bin(part_bin),
    .part_data(part_data),
    .part_config(part_config),
    .stream_valid(stream_valid),
    .stream_start(stream_start),
    .stream_bin(stream_bin)
  );

  // pilot estimates
  logic [15:0]  theta_cos;
  logic [15:0]  theta_sin;
  logic [3:0]   pe_valid;
  logic [3:0]   pe_close;
  logic [4:0]   pe_index;
  logic [127:0] pe_data;

  pilot_est u_pilot_est (
    .clk(clk),
    .rst_n(datapath_reset_n),
    .bin_valid(stream_valid),
    .bin_sos(stream_start),
    .bin_index(stream_bin),
    .bin_data(part_data),
    .cfg_pilot_period(cfg_pilot_period),
    .cfg_pilot_offset(cfg_pilot_offset),
    .theta_cos(theta_cos),
    .theta_sin(theta_sin),
    .pe_valid(pe_valid),
    .pe_close(pe_close),
    .pe_index(pe_index),
    .pe_data(pe_data)
  );

  // phase loop
  logic [3:0]   res_valid;
  logic [255:0] res_data;
  logic [3:0]   res_pass;
  logic         cpe_valid;
  logic         cpe_half;
  logic [15:0]  cpe_cos;
  logic [15:0]  cpe_sin;

  phase_loop u_phase_loop (
    .clk(clk),
    .rst_n(datapath_reset_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_data(res_data),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .theta_take(stream_start),
    .symbol_start(stream_start),
    .theta_ready(theta_ready),
    .theta_cos(theta_cos),
    .theta_sin(theta_sin),
    .cpe_valid(cpe_valid),
    .cpe_half(cpe_half),
    .cpe_cos(cpe_cos),
    .cpe_sin(cpe_sin),
    .status_phase(status_phase)
  );

  // output merger
  logic [3:0]   out_req;
  logic [3:0]   out_done;
  logic [3:0]   part_out_valid;
  logic [255:0] part_out_data;

  output_merge #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_output_merge (
    .clk(clk),
    .rst_n(datapath_reset_n),
    .run_next(run_next),
    .scan_en(scan_en),
    .part_valid(part_valid),
    .part_close(part_close),
    .part_bin(part_bin),
    .part_pattern(part_config[6:0]),
    .deal_valid(deal_valid),
    .cpe_valid(cpe_valid),
    .out_req(out_req),
    .out_done(out_done),
    .part_out_valid(part_out_valid),
    .part_out_data(part_out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bin(out_bin),
    .out_pilot(out_pilot),
    .out_sos(out_sos),
    .symbol_count(symbol_count)
  );

  refresh_monitor u_refresh_monitor (
    .clk(clk),
    .rst_n(datapath_reset_n),
    .part_pass(res_pass),
    .refresh_time(refresh_time),
    .refresh_passes(refresh_passes)
  );

  // partitions
  xpic_part u_part0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .wsp_rst_n(wsp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .in_valid(part_valid[0]),
    .in_close(part_close[0]),
    .in_bin(part_bin),
    .in_data(part_data),
    .in_free(part_free[0]),
    .pe_valid(pe_valid[0]),
    .pe_close(pe_close[0]),
    .pe_index(pe_index),
    .pe_data(pe_data),
    .res_valid(res_valid[0]),
    .res_data(res_data[63:0]),
    .res_pass(res_pass[0]),
    .cpe_valid(cpe_valid),
    .cpe_half(cpe_half),
    .cpe_cos(cpe_cos),
    .cpe_sin(cpe_sin),
    .out_req(out_req[0]),
    .out_done(out_done[0]),
    .out_valid(part_out_valid[0]),
    .out_data(part_out_data[63:0]),
    .cfg_pilot_period(cfg_pilot_period),
    .cfg_pilot_offset(cfg_pilot_offset),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_noise(cfg_noise),
    .cfg_wt_shift(cfg_wt_shift),
    .cfg_out_shift(cfg_out_shift),
    .bist_start(bist_start),
    .bist_busy(bist_busy[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .bist_fail_mem(bist_fail_mem[2:0]),
    .bist_fail_addr(bist_fail_addr[8:0])
  );

  xpic_part u_part1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .wsp_rst_n(wsp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .in_valid(part_valid[1]),
    .in_close(part_close[1]),
    .in_bin(part_bin),
    .in_data(part_data),
    .in_free(part_free[1]),
    .pe_valid(pe_valid[1]),
    .pe_close(pe_close[1]),
    .pe_index(pe_index),
    .pe_data(pe_data),
    .res_valid(res_valid[1]),
    .res_data(res_data[127:64]),
    .res_pass(res_pass[1]),
    .cpe_valid(cpe_valid),
    .cpe_half(cpe_half),
    .cpe_cos(cpe_cos),
    .cpe_sin(cpe_sin),
    .out_req(out_req[1]),
    .out_done(out_done[1]),
    .out_valid(part_out_valid[1]),
    .out_data(part_out_data[127:64]),
    .cfg_pilot_period(cfg_pilot_period),
    .cfg_pilot_offset(cfg_pilot_offset),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_noise(cfg_noise),
    .cfg_wt_shift(cfg_wt_shift),
    .cfg_out_shift(cfg_out_shift),
    .bist_start(bist_start),
    .bist_busy(bist_busy[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .bist_fail_mem(bist_fail_mem[5:3]),
    .bist_fail_addr(bist_fail_addr[17:9])
  );

  xpic_part u_part2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .wsp_rst_n(wsp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .in_valid(part_valid[2]),
    .in_close(part_close[2]),
    .in_bin(part_bin),
    .in_data(part_data),
    .in_free(part_free[2]),
    .pe_valid(pe_valid[2]),
    .pe_close(pe_close[2]),
    .pe_index(pe_index),
    .pe_data(pe_data),
    .res_valid(res_valid[2]),
    .res_data(res_data[191:128]),
    .res_pass(res_pass[2]),
    .cpe_valid(cpe_valid),
    .cpe_half(cpe_half),
    .cpe_cos(cpe_cos),
    .cpe_sin(cpe_sin),
    .out_req(out_req[2]),
    .out_done(out_done[2]),
    .out_valid(part_out_valid[2]),
    .out_data(part_out_data[191:128]),
    .cfg_pilot_period(cfg_pilot_period),
    .cfg_pilot_offset(cfg_pilot_offset),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_noise(cfg_noise),
    .cfg_wt_shift(cfg_wt_shift),
    .cfg_out_shift(cfg_out_shift),
    .bist_start(bist_start),
    .bist_busy(bist_busy[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .bist_fail_mem(bist_fail_mem[8:6]),
    .bist_fail_addr(bist_fail_addr[26:18])
  );

  xpic_part u_part3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .wsp_rst_n(wsp_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .in_valid(part_valid[3]),
    .in_close(part_close[3]),
    .in_bin(part_bin),
    .in_data(part_data),
    .in_free(part_free[3]),
    .pe_valid(pe_valid[3]),
    .pe_close(pe_close[3]),
    .pe_index(pe_index),
    .pe_data(pe_data),
    .res_valid(res_valid[3]),
    .res_data(res_data[255:192]),
    .res_pass(res_pass[3]),
    .cpe_valid(cpe_valid),
    .cpe_half(cpe_half),
    .cpe_cos(cpe_cos),
    .cpe_sin(cpe_sin),
    .out_req(out_req[3]),
    .out_done(out_done[3]),
    .out_valid(part_out_valid[3]),
    .out_data(part_out_data[255:192]),
    .cfg_pilot_period(cfg_pilot_period),
    .cfg_pilot_offset(cfg_pilot_offset),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_noise(cfg_noise),
    .cfg_wt_shift(cfg_wt_shift),
    .cfg_out_shift(cfg_out_shift),
    .bist_start(bist_start),
    .bist_busy(bist_busy[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .bist_fail_mem(bist_fail_mem[11:9]),
    .bist_fail_addr(bist_fail_addr[35:27])
  );

  // spine chains are stitched by the flow
  logic unused_scan;

  assign unused_scan = ^scan_in[19:16];
  assign scan_out[19:16] = 4'b0000;

endmodule
