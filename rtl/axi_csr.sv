module axi_csr (
  input  logic        clk,
  input  logic        clk_ctrl,
  input  logic        ctrl_reset_n,
  input  logic        ctrl_enable,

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

  output logic [1:0]  cfg_pilot_period,
  output logic [4:0]  cfg_pilot_offset,
  output logic [2:0]  cfg_smooth_shift,
  output logic [2:0]  cfg_kp_shift,
  output logic [3:0]  cfg_ki_shift,
  output logic [15:0] cfg_noise,
  output logic [4:0]  cfg_wt_shift,
  output logic [3:0]  cfg_out_shift,

  input  logic        pilot_error,
  input  logic        short_error,
  input  logic        bin_error,
  input  logic        sos_error,
  input  logic [15:0] refresh_time,
  input  logic [15:0] refresh_passes,
  input  logic [15:0] phase_correction,
  input  logic [15:0] phase_frequency,
  input  logic [31:0] symbol_count
);

  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_PILOT   = 10'h001;
  localparam logic [9:0] ADDR_SMOOTH  = 10'h002;
  localparam logic [9:0] ADDR_LOOP    = 10'h003;
  localparam logic [9:0] ADDR_NOISE   = 10'h004;
  localparam logic [9:0] ADDR_SCALE   = 10'h005;
  localparam logic [9:0] ADDR_STATUS  = 10'h006;
  localparam logic [9:0] ADDR_REFRESH = 10'h007;
  localparam logic [9:0] ADDR_PHASE   = 10'h008;
  localparam logic [9:0] ADDR_SYMBOLS = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h5850_4943;

  // protection, byte offset and upper half are not used
  logic unused_inputs;
  assign unused_inputs = ^{axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:16], axi_wstrb[3:2]};

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // ctrl_reset_n is the first stage of the control reset, the registers take
  // the second
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= ctrl_reset_n;
  end

  // error pulses between control edges
  logic [3:0] error_in;
  logic [3:0] error_pending;
  logic [3:0] error_set;

  assign error_in = {sos_error, bin_error, short_error, pilot_error};

  // An error pulse in a clk cycle that ends without a clk_ctrl edge is held
  // for one more cycle, which always ends with one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_pending <= 4'b0000;
    end else if (ctrl_enable) begin
      error_pending <= 4'b0000;
    end else begin
      error_pending <= error_in;
    end
  end

  assign error_set = error_in | error_pending;

  // write address channel
  logic        aw_handshake;
  logic        write_address_valid;
  logic [9:0]  write_address;

  // write data channel
  logic        w_handshake;
  logic        write_data_valid;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  logic        write_commit;

  // The clk_ctrl edge at which the first stage is low and the second is not
  // yet low takes no handshake and applies nothing, so every register holds
  // there while the handshake outputs drop.
  assign aw_handshake = axi_awvalid & axi_awready & ctrl_reset_n;
  assign w_handshake = axi_wvalid & axi_wready & ctrl_reset_n;
  assign write_commit = write_address_valid & write_data_valid & !axi_bvalid & ctrl_reset_n;

  always_ff @(posedge clk_ctrl) begin
    if (aw_handshake) begin
      write_address <= axi_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data <= axi_wdata[15:0];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!reset_n) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
    end else begin
      write_address_valid <= aw_handshake | (write_address_valid & !write_commit);
      write_data_valid <= w_handshake | (write_data_valid & !write_commit);
    end
  end

  // handshake outputs, low from the first stage on
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_reset_n || !reset_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= !(aw_handshake | (write_address_valid & !write_commit));
      axi_wready <= !(w_handshake | (write_data_valid & !write_commit));
      axi_bvalid <= write_commit | (axi_bvalid & !axi_bready);
    end
  end

  // byte enables of the committed write
  logic [1:0] write_byte;

  assign write_byte = write_commit ? write_strobe : 2'b00;

  // configuration registers
  always_ff @(posedge clk_ctrl) begin
    if (!reset_n) begin
      cfg_pilot_period <= 2'd0;
      cfg_pilot_offset <= 5'd2;
      cfg_smooth_shift <= 3'd2;
      cfg_kp_shift <= 3'd1;
      cfg_ki_shift <= 4'd4;
      cfg_noise <= 16'd256;
      cfg_wt_shift <= 5'd18;
      cfg_out_shift <= 4'd10;
    end else begin
      if (write_address == ADDR_PILOT) begin
        if (write_byte[0]) begin
          cfg_pilot_period <= write_data[1:0];
        end
        if (write_byte[1]) begin
          cfg_pilot_offset <= write_data[12:8];
        end
      end
      if (write_address == ADDR_SMOOTH) begin
        if (write_byte[0]) begin
          cfg_smooth_shift <= write_data[2:0];
        end
      end
      if (write_address == ADDR_LOOP) begin
        if (write_byte[0]) begin
          cfg_kp_shift <= write_data[2:0];
        end
        if (write_byte[1]) begin
          cfg_ki_shift <= write_data[11:8];
        end
      end
      if (write_address == ADDR_NOISE) begin
        if (write_byte[0]) begin
          cfg_noise[7:0] <= write_data[7:0];
        end
        if (write_byte[1]) begin
          cfg_noise[15:8] <= write_data[15:8];
        end
      end
      if (write_address == ADDR_SCALE) begin
        if (write_byte[0]) begin
          cfg_wt_shift <= write_data[4:0];
        end
        if (write_byte[1]) begin
          cfg_out_shift <= write_data[11:8];
        end
      end
    end
  end

  // status, a hardware set wins over a clear
  logic [3:0] status;
  logic [3:0] status_clear;

  assign status_clear = (write_address == ADDR_STATUS && write_byte[0]) ? write_data[3:0] : 4'b0000;

  always_ff @(posedge clk_ctrl) begin
    if (!reset_n) begin
      status <= 4'b0000;
    end else begin
      status <= (status & ~status_clear) | error_set;
    end
  end

  // read channel
  logic        ar_handshake;
  logic        read_address_valid;
  logic [9:0]  read_address;
  logic        read_commit;
  logic [31:0] read_value;

  assign ar_handshake = axi_arvalid & axi_arready & ctrl_reset_n;
  assign read_commit = read_address_valid & !axi_rvalid & ctrl_reset_n;

  always_ff @(posedge clk_ctrl) begin
    if (ar_handshake) begin
      read_address <= axi_araddr[11:2];
    end
  end

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_PILOT: read_value = {19'd0, cfg_pilot_offset, 6'd0, cfg_pilot_period};
      ADDR_SMOOTH: read_value = {29'd0, cfg_smooth_shift};
      ADDR_LOOP: read_value = {20'd0, cfg_ki_shift, 5'd0, cfg_kp_shift};
      ADDR_NOISE: read_value = {16'd0, cfg_noise};
      ADDR_SCALE: read_value = {20'd0, cfg_out_shift, 3'd0, cfg_wt_shift};
      ADDR_STATUS: read_value = {28'd0, status};
      ADDR_REFRESH: read_value = {refresh_passes, refresh_time};
      ADDR_PHASE: read_value = {phase_frequency, phase_correction};
      ADDR_SYMBOLS: read_value = symbol_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    if (!reset_n) begin
      read_address_valid <= 1'b0;
      axi_rdata <= 32'd0;
    end else begin
      read_address_valid <= ar_handshake | (read_address_valid & !read_commit);
      if (read_commit) begin
        axi_rdata <= read_value;
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_reset_n || !reset_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= !(ar_handshake | (read_address_valid & !read_commit));
      axi_rvalid <= read_commit | (axi_rvalid & !axi_rready);
    end
  end

endmodule
