module pipe_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [12:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        stamp_en,
  output logic        hist_en,
  output logic        parity_invert,
  output logic [2:0]  bin_shift,
  output logic [23:0] node_id,
  output logic [55:0] node_id_wide,
  output logic [15:0] if_id,
  output logic [15:0] match_class,
  output logic [7:0]  match_type,
  input  logic        ev_pkt_in,
  input  logic        ev_traced,
  input  logic        ev_opt_later,
  input  logic        ev_unsupported,
  input  logic        ev_overflow,
  input  logic        ev_malformed,
  input  logic        ev_spill_drop,
  input  logic        ev_frame_err,
  input  logic        ev_hist_miss,
  input  logic        ev_hist_parity,
  input  logic        ev_hist_drop,
  output logic        hist_req,
  output logic        hist_we,
  output logic [12:0] hist_addr,
  output logic [31:0] hist_wdata,
  input  logic        hist_ack,
  input  logic [31:0] hist_rdata,
  output logic        hist_clear,
  input  logic        hist_busy
);

  localparam int EVENTS = 11;
  localparam int WORDS = 5;

  localparam logic [12:0] ADDR_CTRL = 13'h000;
  localparam logic [12:0] ADDR_NODE_ID = 13'h001;
  localparam logic [12:0] ADDR_NODE_ID_WIDE_HI = 13'h002;
  localparam logic [12:0] ADDR_NODE_ID_WIDE_LO = 13'h003;
  localparam logic [12:0] ADDR_IF_ID = 13'h004;
  localparam logic [12:0] ADDR_MATCH = 13'h005;
  localparam logic [12:0] ADDR_HIST_CLEAR = 13'h006;
  localparam logic [12:0] ADDR_PKT_IN = 13'h008;

  localparam logic [12:0] WORD_ADDR [WORDS] = '{ADDR_NODE_ID, ADDR_NODE_ID_WIDE_HI, ADDR_NODE_ID_WIDE_LO, ADDR_IF_ID,
                                                ADDR_MATCH};

  logic              request_valid;
  logic              request_we;
  logic [12:0]       request_addr;
  logic [31:0]       request_wdata;
  logic              request_remote;
  logic              remote_wait;
  logic [31:0]       read_value;
  logic [EVENTS-1:0] events;
  logic [31:0]       event_count [EVENTS];
  logic [WORDS-1:0]  word_write;
  logic              request_clk;
  logic [WORDS-1:0]  word_load;
  logic [WORDS-1:0]  word_clk;
  logic [EVENTS-1:0] event_load;
  logic [EVENTS-1:0] event_clk;
  logic [23:0]       wide_high;
  logic [31:0]       wide_low;

  // bus entry
  // The writes of the wider configuration words are decoded here, so that the clock
  // gate of each word takes its enable straight from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      word_write <= '0;
    end
    else begin
      request_valid <= bus_req;
      for (int w = 0; w < WORDS; w++) begin
        word_write[w] <= bus_req & bus_we & (bus_addr == WORD_ADDR[w]);
      end
    end
  end

  // The enable is the bus port itself, which the spine's bus fan-out drives straight from a
  // register within half a period.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (bus_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= bus_we;
    request_addr <= bus_addr;
    request_wdata <= bus_wdata;
  end

  // table and counter accesses go to the histogram
  assign request_remote = request_addr[12] | (request_addr[12:10] == 3'b001);

  assign hist_we = request_we;
  assign hist_addr = request_addr;
  assign hist_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_req <= 1'b0;
      remote_wait <= 1'b0;
    end
    else begin
      hist_req <= request_valid & request_remote;
      if (request_valid & request_remote) begin
        remote_wait <= 1'b1;
      end
      else if (hist_ack) begin
        remote_wait <= 1'b0;
      end
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_en <= 1'b1;
      hist_en <= 1'b1;
      parity_invert <= 1'b0;
      bin_shift <= 3'd0;
      hist_clear <= 1'b0;
    end
    else begin
      hist_clear <= request_valid & request_we & (request_addr == ADDR_HIST_CLEAR);
      if (request_valid & request_we & (request_addr == ADDR_CTRL)) begin
        stamp_en <= request_wdata[0];
        hist_en <= request_wdata[1];
        parity_invert <= request_wdata[2];
        bin_shift <= request_wdata[6:4];
      end
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word_clock
    assign word_load[w] = word_write[w] | !rst_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    if (!rst_n) begin
      node_id <= 24'd0;
    end
    else begin
      node_id <= request_wdata[23:0];
    end
  end

  always_ff @(posedge word_clk[1]) begin
    if (!rst_n) begin
      wide_high <= 24'd0;
    end
    else begin
      wide_high <= request_wdata[23:0];
    end
  end

  always_ff @(posedge word_clk[2]) begin
    if (!rst_n) begin
      wide_low <= 32'd0;
    end
    else begin
      wide_low <= request_wdata;
    end
  end

  assign node_id_wide = {wide_high, wide_low};

  always_ff @(posedge word_clk[3]) begin
    if (!rst_n) begin
      if_id <= 16'd0;
    end
    else begin
      if_id <= request_wdata[15:0];
    end
  end

  always_ff @(posedge word_clk[4]) begin
    if (!rst_n) begin
      match_class <= 16'h0000;
      match_type <= 8'h01;
    end
    else begin
      match_class <= request_wdata[15:0];
      match_type <= request_wdata[23:16];
    end
  end

  // event counters
  assign events = {ev_hist_drop, ev_hist_parity, ev_hist_miss, ev_frame_err, ev_spill_drop, ev_malformed,
                   ev_overflow, ev_unsupported, ev_opt_later, ev_traced, ev_pkt_in};

  for (genvar i = 0; i < EVENTS; i++) begin : g_event_count
    assign event_load[i] = events[i] | !rst_n;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (event_load[i]),
      .test_enable (scan_en),
      .gated_clk   (event_clk[i])
    );

    logic [31:0] count;

    always_ff @(posedge event_clk[i]) begin
      if (!rst_n) begin
        count <= 32'd0;
      end
      else begin
        count <= count + 32'd1;
      end
    end

    assign event_count[i] = count;
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      ADDR_CTRL: begin
        read_value = {25'd0, bin_shift, 1'b0, parity_invert, hist_en, stamp_en};
      end
      ADDR_NODE_ID: begin
        read_value = {8'd0, node_id};
      end
      ADDR_NODE_ID_WIDE_HI: begin
        read_value = {8'd0, node_id_wide[55:32]};
      end
      ADDR_NODE_ID_WIDE_LO: begin
        read_value = node_id_wide[31:0];
      end
      ADDR_IF_ID: begin
        read_value = {16'd0, if_id};
      end
      ADDR_MATCH: begin
        read_value = {8'd0, match_type, match_class};
      end
      ADDR_HIST_CLEAR: begin
        read_value = {31'd0, hist_busy};
      end
      default: begin
        for (int i = 0; i < EVENTS; i++) begin
          if (request_addr == ADDR_PKT_IN + 13'(i)) begin
            read_value = event_count[i];
          end
        end
      end
    endcase
  end

  // reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      bus_rdata <= 32'd0;
    end
    else if (remote_wait & hist_ack) begin
      bus_ack <= 1'b1;
      bus_rdata <= hist_rdata;
    end
    else if (request_valid & ~request_remote) begin
      bus_ack <= 1'b1;
      bus_rdata <= request_we ? 32'd0 : read_value;
    end
    else begin
      bus_ack <= 1'b0;
      bus_rdata <= 32'd0;
    end
  end

endmodule
