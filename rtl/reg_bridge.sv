module reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        lock_synced,
  input  logic        core_active,
  output logic        pll_enable,
  output logic [3:0]  pll_cfg,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_start,
  output logic [1:0]  bus_target,
  output logic        bus_write,
  output logic [12:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic [47:0] tod_seconds,
  input  logic [29:0] tod_ns,
  input  logic [31:0] tod_frac,
  output logic [7:0]  increment_ns,
  output logic [31:0] increment_frac,
  output logic [47:0] set_seconds,
  output logic [29:0] set_ns,
  output logic [31:0] set_frac,
  output logic [31:0] adjust_ns,
  output logic        tod_load,
  output logic        tod_adjust
);

  localparam logic [12:0] PLL_CTRL = 13'h000;
  localparam logic [12:0] STATUS = 13'h001;

  localparam logic [7:0] TOD_NS = 8'h00;
  localparam logic [7:0] TOD_SEC_LO = 8'h01;
  localparam logic [7:0] TOD_SEC_HI = 8'h02;
  localparam logic [7:0] TOD_FRAC = 8'h03;
  localparam logic [7:0] INC_NS = 8'h08;
  localparam logic [7:0] INC_FRAC = 8'h09;
  localparam logic [7:0] SET_SEC_LO = 8'h10;
  localparam logic [7:0] SET_SEC_HI = 8'h11;
  localparam logic [7:0] SET_NS = 8'h12;
  localparam logic [7:0] SET_FRAC = 8'h13;
  localparam logic [7:0] ADJ_NS = 8'h14;
  localparam logic [7:0] TOD_CMD = 8'h18;

  localparam logic [31:0] INC_FRAC_RESET = 32'hEA0E_A0EA;

  // reg half
  logic        request_in;
  logic        write_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;
  logic        ack_delay;
  logic        rejected;

  logic        crossing;
  logic        cross_tag;
  logic        cross_write;
  logic [15:0] cross_address;
  logic [31:0] cross_wdata;

  logic        ack_synced;
  logic        busy_synced;

  logic [2:0]  target;
  logic        accept;
  logic        core_target;
  logic        core_ready;
  logic        core_idle;
  logic        ack_matches;
  logic [31:0] local_rdata;
  logic        pll_write;
  logic        status_write;
  logic        respond;
  logic [31:0] respond_data;
  logic        launch;
  logic        reject;

  // core half
  logic        request_synced;
  logic        core_busy;
  logic        core_ack;
  logic        core_ack_tag;
  logic [31:0] core_rdata;
  logic        pipe_wait;
  logic [47:0] snapshot_seconds;
  logic [31:0] snapshot_frac;

  logic        begin_access;
  logic        spine_access;
  logic [7:0]  spine_offset;
  logic        spine_write;
  logic        spine_read;
  logic [31:0] spine_rdata;
  logic [1:0]  pipe_number;

  // port input registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
    end
    else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in <= reg_we;
    address_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // decode
  assign target = address_in[15:13];
  assign core_target = (target == 3'd0) ? (address_in[12:8] == 5'h01) : (target <= 3'd4);
  assign core_ready = core_active && lock_synced;
  assign core_idle = !busy_synced && !ack_synced;
  assign ack_matches = ack_synced && (core_ack_tag == cross_tag);

  // The registered request still shows the access just acknowledged in the cycle after reg_ack,
  // so it is ignored then.
  assign accept = request_in && !reg_ack && !ack_delay && !crossing;

  assign pll_write = accept && write_in && (target == 3'd0) && (address_in[12:0] == PLL_CTRL);
  assign status_write = accept && write_in && (target == 3'd0) && (address_in[12:0] == STATUS);

  always_comb begin
    local_rdata = '0;
    if (target == 3'd0) begin
      if (address_in[12:0] == PLL_CTRL) begin
        local_rdata = {24'd0, pll_cfg, 3'd0, pll_enable};
      end
      else if (address_in[12:0] == STATUS) begin
        local_rdata = {23'd0, rejected, 6'd0, !core_active, lock_synced};
      end
    end
  end

  // reg half control
  always_comb begin
    respond = 1'b0;
    respond_data = '0;
    launch = 1'b0;
    reject = 1'b0;
    if (crossing) begin
      if (!core_ready) begin
        respond = 1'b1;
        reject = 1'b1;
      end
      else if (ack_matches) begin
        respond = 1'b1;
        respond_data = core_rdata;
      end
    end
    else if (accept) begin
      if (!core_target) begin
        respond = 1'b1;
        respond_data = write_in ? 32'd0 : local_rdata;
      end
      else if (!core_ready) begin
        respond = 1'b1;
        reject = 1'b1;
      end
      else if (core_idle) begin
        launch = 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      ack_delay <= 1'b0;
      crossing <= 1'b0;
      cross_tag <= 1'b0;
      // the pll stays enabled through a register-port reset, so that this reset never stops the core clock
      pll_enable <= 1'b1;
      pll_cfg <= '0;
      rejected <= 1'b0;
    end
    else begin
      reg_ack <= respond;
      reg_rdata <= respond_data;
      ack_delay <= reg_ack;
      if (launch) begin
        crossing <= 1'b1;
        cross_tag <= !cross_tag;
      end
      else if (respond) begin
        crossing <= 1'b0;
      end
      if (pll_write) begin
        pll_enable <= wdata_in[0];
        pll_cfg <= wdata_in[7:4];
      end
      if (reject) begin
        rejected <= 1'b1;
      end
      else if (status_write && wdata_in[8]) begin
        rejected <= 1'b0;
      end
    end
  end

  // held while the request is up
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      cross_write <= write_in;
      cross_address <= address_in;
      cross_wdata <= wdata_in;
    end
  end

  // handshake synchronizers
  bit_sync u_request_sync (
    .clk     (core_clk),
    .data_in (crossing),
    .data_out(request_synced)
  );

  bit_sync u_ack_sync (
    .clk     (reg_clk),
    .data_in (core_ack),
    .data_out(ack_synced)
  );

  bit_sync u_busy_sync (
    .clk     (reg_clk),
    .data_in (core_busy),
    .data_out(busy_synced)
  );

  // core half decode
  assign begin_access = request_synced && !core_busy;
  assign spine_access = cross_address[15:13] == 3'd0;
  assign spine_offset = cross_address[7:0];
  assign spine_write = begin_access && spine_access && cross_write;
  assign spine_read = begin_access && spine_access && !cross_write;
  assign pipe_number = cross_address[14:13] - 2'd1;

  always_comb begin
    spine_rdata = '0;
    if (!cross_write) begin
      case (spine_offset)
        TOD_NS: spine_rdata = {2'd0, tod_ns};
        TOD_SEC_LO: spine_rdata = snapshot_seconds[31:0];
        TOD_SEC_HI: spine_rdata = {16'd0, snapshot_seconds[47:32]};
        TOD_FRAC: spine_rdata = snapshot_frac;
        INC_NS: spine_rdata = {24'd0, increment_ns};
        INC_FRAC: spine_rdata = increment_frac;
        SET_SEC_LO: spine_rdata = set_seconds[31:0];
        SET_SEC_HI: spine_rdata = {16'd0, set_seconds[47:32]};
        SET_NS: spine_rdata = {2'd0, set_ns};
        SET_FRAC: spine_rdata = set_frac;
        ADJ_NS: spine_rdata = adjust_ns;
        default: spine_rdata = '0;
      endcase
    end
  end

  // An aborted pipe access still waits for its bus_done, then returns to idle without an
  // acknowledge, so the pipe never sees a second request while it answers the first.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      pipe_wait <= 1'b0;
      bus_start <= 1'b0;
    end
    else begin
      bus_start <= 1'b0;
      if (begin_access) begin
        core_busy <= 1'b1;
        core_ack <= spine_access;
        pipe_wait <= !spine_access;
        bus_start <= !spine_access;
      end
      else if (pipe_wait && bus_done) begin
        pipe_wait <= 1'b0;
        core_ack <= request_synced;
        core_busy <= request_synced;
      end
      else if (core_ack && !request_synced) begin
        core_ack <= 1'b0;
        core_busy <= 1'b0;
      end
    end
  end

  // core half data
  always_ff @(posedge core_clk) begin
    if (begin_access) begin
      core_ack_tag <= cross_tag;
      core_rdata <= spine_rdata;
      bus_target <= pipe_number;
      bus_write <= cross_write;
      bus_address <= cross_address[12:0];
      bus_wdata <= cross_wdata;
    end
    else if (pipe_wait && bus_done) begin
      core_rdata <= bus_rdata;
    end
  end

  // spine time registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      increment_ns <= '0;
      increment_frac <= INC_FRAC_RESET;
      set_seconds <= '0;
      set_ns <= '0;
      set_frac <= '0;
      adjust_ns <= '0;
      snapshot_seconds <= '0;
      snapshot_frac <= '0;
      tod_load <= 1'b0;
      tod_adjust <= 1'b0;
    end
    else begin
      tod_load <= spine_write && (spine_offset == TOD_CMD) && cross_wdata[0];
      tod_adjust <= spine_write && (spine_offset == TOD_CMD) && cross_wdata[1];
      if (spine_write) begin
        case (spine_offset)
          INC_NS: increment_ns <= cross_wdata[7:0];
          INC_FRAC: increment_frac <= cross_wdata;
          SET_SEC_LO: set_seconds[31:0] <= cross_wdata;
          SET_SEC_HI: set_seconds[47:32] <= cross_wdata[15:0];
          SET_NS: set_ns <= cross_wdata[29:0];
          SET_FRAC: set_frac <= cross_wdata;
          ADJ_NS: adjust_ns <= cross_wdata;
          default: ;
        endcase
      end
      if (spine_read && (spine_offset == TOD_NS)) begin
        snapshot_seconds <= tod_seconds;
        snapshot_frac <= tod_frac;
      end
    end
  end

endmodule
