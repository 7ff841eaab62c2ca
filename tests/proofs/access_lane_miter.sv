module access_lane_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [12:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        upd_valid,
  input  logic [23:0] upd_spi,
  input  logic [3:0]  upd_bin,
  input  logic [7:0]  pipe_events
);

  localparam int COPIES = 2;
  localparam int MEMORIES = 6;

  logic              started = 1'b0;

  logic [COPIES-1:0] stamp_en;
  logic [COPIES-1:0] hist_en;
  logic [COPIES-1:0] parity_invert;
  logic [23:0]       node_id [COPIES];
  logic [55:0]       node_id_wide [COPIES];
  logic [15:0]       if_id [COPIES];
  logic [15:0]       match_class [COPIES];
  logic [7:0]        match_type [COPIES];
  logic [COPIES-1:0] bus_ack;
  logic [31:0]       bus_rdata [COPIES];
  logic [COPIES-1:0] hist_req;
  logic [COPIES-1:0] hist_we;
  logic [12:0]       hist_addr [COPIES];
  logic [31:0]       hist_wdata [COPIES];
  logic [COPIES-1:0] hist_ack;
  logic [31:0]       hist_rdata [COPIES];
  logic [COPIES-1:0] hist_clear;
  logic [COPIES-1:0] hist_busy;
  logic [COPIES-1:0] ev_hist_miss;
  logic [COPIES-1:0] ev_hist_parity;
  logic [COPIES-1:0] ev_hist_drop;

  logic                outstanding;
  logic                request_last;
  logic [MEMORIES-1:0] memory_ce [COPIES];
  logic [MEMORIES-1:0] memory_we [COPIES];
  logic [7:0]          memory_addr [COPIES][MEMORIES];
  logic [127:0]        memory_wdata [COPIES][MEMORIES];

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // original
  pipe_regs u_regs_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack[0]),
    .bus_rdata      (bus_rdata[0]),
    .stamp_en       (stamp_en[0]),
    .hist_en        (hist_en[0]),
    .parity_invert  (parity_invert[0]),
    .node_id        (node_id[0]),
    .node_id_wide   (node_id_wide[0]),
    .if_id          (if_id[0]),
    .match_class    (match_class[0]),
    .match_type     (match_type[0]),
    .ev_pkt_in      (pipe_events[0]),
    .ev_traced      (pipe_events[1]),
    .ev_opt_later   (pipe_events[2]),
    .ev_unsupported (pipe_events[3]),
    .ev_overflow    (pipe_events[4]),
    .ev_malformed   (pipe_events[5]),
    .ev_spill_drop  (pipe_events[6]),
    .ev_frame_err   (pipe_events[7]),
    .ev_hist_miss   (ev_hist_miss[0]),
    .ev_hist_parity (ev_hist_parity[0]),
    .ev_hist_drop   (ev_hist_drop[0]),
    .hist_req       (hist_req[0]),
    .hist_we        (hist_we[0]),
    .hist_addr      (hist_addr[0]),
    .hist_wdata     (hist_wdata[0]),
    .hist_ack       (hist_ack[0]),
    .hist_rdata     (hist_rdata[0]),
    .hist_clear     (hist_clear[0]),
    .hist_busy      (hist_busy[0])
  );

  histogram u_histogram_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_spi       (upd_spi),
    .upd_bin       (upd_bin),
    .hist_en       (hist_en[0]),
    .parity_invert (parity_invert[0]),
    .acc_req       (hist_req[0]),
    .acc_we        (hist_we[0]),
    .acc_addr      (hist_addr[0]),
    .acc_wdata     (hist_wdata[0]),
    .acc_ack       (hist_ack[0]),
    .acc_rdata     (hist_rdata[0]),
    .clear_start   (hist_clear[0]),
    .busy          (hist_busy[0]),
    .ev_miss       (ev_hist_miss[0]),
    .ev_parity     (ev_hist_parity[0]),
    .ev_drop       (ev_hist_drop[0])
  );

  // mutant
  pipe_regs u_regs_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack[1]),
    .bus_rdata      (bus_rdata[1]),
    .stamp_en       (stamp_en[1]),
    .hist_en        (hist_en[1]),
    .parity_invert  (parity_invert[1]),
    .node_id        (node_id[1]),
    .node_id_wide   (node_id_wide[1]),
    .if_id          (if_id[1]),
    .match_class    (match_class[1]),
    .match_type     (match_type[1]),
    .ev_pkt_in      (pipe_events[0]),
    .ev_traced      (pipe_events[1]),
    .ev_opt_later   (pipe_events[2]),
    .ev_unsupported (pipe_events[3]),
    .ev_overflow    (pipe_events[4]),
    .ev_malformed   (pipe_events[5]),
    .ev_spill_drop  (pipe_events[6]),
    .ev_frame_err   (pipe_events[7]),
    .ev_hist_miss   (ev_hist_miss[1]),
    .ev_hist_parity (ev_hist_parity[1]),
    .ev_hist_drop   (ev_hist_drop[1]),
    .hist_req       (hist_req[1]),
    .hist_we        (hist_we[1]),
    .hist_addr      (hist_addr[1]),
    .hist_wdata     (hist_wdata[1]),
    .hist_ack       (hist_ack[1]),
    .hist_rdata     (hist_rdata[1]),
    .hist_clear     (hist_clear[1]),
    .hist_busy      (hist_busy[1])
  );

  histogram_mutant u_histogram_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_spi       (upd_spi),
    .upd_bin       (upd_bin),
    .hist_en       (hist_en[1]),
    .parity_invert (parity_invert[1]),
    .acc_req       (hist_req[1]),
    .acc_we        (hist_we[1]),
    .acc_addr      (hist_addr[1]),
    .acc_wdata     (hist_wdata[1]),
    .acc_ack       (hist_ack[1]),
    .acc_rdata     (hist_rdata[1]),
    .clear_start   (hist_clear[1]),
    .busy          (hist_busy[1]),
    .ev_miss       (ev_hist_miss[1]),
    .ev_parity     (ev_hist_parity[1]),
    .ev_drop       (ev_hist_drop[1])
  );

  // memory pins, tables first
  always_comb begin
    memory_ce[0] = {u_histogram_original.count_ce, u_histogram_original.table_ce};
    memory_ce[1] = {u_histogram_mutant.count_ce, u_histogram_mutant.table_ce};
    memory_we[0] = {u_histogram_original.count_we, {2{u_histogram_original.table_we}}};
    memory_we[1] = {u_histogram_mutant.count_we, {2{u_histogram_mutant.table_we}}};
    for (int s = 0; s < 2; s++) begin
      memory_addr[0][s] = u_histogram_original.table_addr;
      memory_addr[1][s] = u_histogram_mutant.table_addr;
      memory_wdata[0][s] = 128'(u_histogram_original.table_wdata);
      memory_wdata[1][s] = 128'(u_histogram_mutant.table_wdata);
    end
    for (int m = 0; m < 4; m++) begin
      memory_addr[0][m + 2] = u_histogram_original.count_addr[m];
      memory_addr[1][m + 2] = u_histogram_mutant.count_addr[m];
      memory_wdata[0][m + 2] = u_histogram_original.count_wdata[m];
      memory_wdata[1][m + 2] = u_histogram_mutant.count_wdata[m];
    end
  end

  // pipe register bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end
    else if (bus_req) begin
      outstanding <= 1'b1;
    end
    else if (bus_ack[0]) begin
      outstanding <= 1'b0;
    end
    request_last <= bus_req;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifndef NO_BUS_RULE
    if (!rst_n) begin
      assume (!bus_req);
    end
    if (started & request_last) begin
      assume (!bus_req);
    end
    if (outstanding & ~bus_ack[0]) begin
      assume (!bus_req);
    end
`endif
  end

`ifdef REACH_WITNESS
  // A counter read is answered with data other than 0 in the cycle in which the next counter
  // read, of another lane, is issued. This must be reachable, or the rule leaves nothing to prove.
  logic       counter_read;
  logic [1:0] counter_lane;

  always_ff @(posedge clk) begin
    if (bus_req) begin
      counter_read <= ~bus_we & bus_addr[12];
      counter_lane <= bus_addr[1:0];
    end
  end

  always_comb begin
    if (started & outstanding & counter_read & bus_ack[0] & (bus_rdata[0] != 32'd0)) begin
      assert (!(bus_req & ~bus_we & bus_addr[12] & (bus_addr[1:0] != counter_lane)));
    end
  end
`else
  // every output from the first clock edge on
  always_comb begin
    if (started) begin
      assert (bus_ack[0] == bus_ack[1]);
      assert (bus_rdata[0] == bus_rdata[1]);
      assert (stamp_en[0] == stamp_en[1]);
      assert (hist_en[0] == hist_en[1]);
      assert (parity_invert[0] == parity_invert[1]);
      assert (node_id[0] == node_id[1]);
      assert (node_id_wide[0] == node_id_wide[1]);
      assert (if_id[0] == if_id[1]);
      assert (match_class[0] == match_class[1]);
      assert (match_type[0] == match_type[1]);
      assert (hist_ack[0] == hist_ack[1]);
      assert (hist_rdata[0] == hist_rdata[1]);
      assert (hist_busy[0] == hist_busy[1]);
      assert (ev_hist_miss[0] == ev_hist_miss[1]);
      assert (ev_hist_parity[0] == ev_hist_parity[1]);
      assert (ev_hist_drop[0] == ev_hist_drop[1]);
      for (int s = 0; s < MEMORIES; s++) begin
        assert (memory_ce[0][s] == memory_ce[1][s]);
        if (memory_ce[0][s]) begin
          assert (memory_we[0][s] == memory_we[1][s]);
          assert (memory_addr[0][s] == memory_addr[1][s]);
        end
        if (memory_ce[0][s] & memory_we[0][s]) begin
          assert (memory_wdata[0][s] == memory_wdata[1][s]);
        end
      end
    end
  end
`endif

endmodule
