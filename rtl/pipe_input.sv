module pipe_input #(
  parameter int PARSE_WINDOW_BYTES = 128,
  localparam int START_LAST = 22 + 4 * ((PARSE_WINDOW_BYTES - 23) / 4),
  // last byte that the option header and the largest record reach
  localparam int REACH_LAST = START_LAST + 43,
  localparam int GROUPS = (REACH_LAST / 64 + 1 > 3) ? REACH_LAST / 64 + 1 : 3,
  localparam int HEADER_LAST = START_LAST + 11,
  localparam int HEADER_BITS = 8 * (HEADER_LAST - 13),
  localparam int CUR = GROUPS + 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic                        in_sop,
  input  logic                        in_eop,
  input  logic [5:0]                  in_empty,
  input  logic [511:0]                in_data,
  input  logic [63:0]                 in_meta,

  input  logic [31:0]                 time_sec,
  input  logic [29:0]                 time_ns,

  output logic [511:16]               port_head,
  output logic                        port_valid,
  output logic                        port_sop,
  output logic                        port_eop,
  output logic [5:0]                  port_empty,

  output logic [15:0]                 walk_tail,
  output logic                        walk_valid,
  output logic                        walk_sop,
  output logic                        walk_eop,
  output logic [5:0]                  walk_empty,

  output logic [HEADER_BITS-1:0]      header_data,

  output logic [31:0]                 sample_ingress,
  output logic [31:0]                 pack_meta,
  output logic [GROUPS+3:4]           stage_sop,
  output logic [31:0]                 tod_sec,
  output logic [29:0]                 tod_ns,

  output logic [511:0]                cur_data,
  output logic [63:0]                 cur_meta,
  output logic                        cur_valid,
  output logic                        cur_raw,
  output logic                        cur_sop,
  output logic                        cur_eop,
  output logic [5:0]                  cur_empty,
  output logic                        cur_err,
  output logic [2:0]                  cur_index,
  output logic                        next_raw,

  output logic                        ev_pkt_in,
  output logic                        ev_frame_err
);

  localparam logic [2:0] INDEX_LAST = 3'(GROUPS);

  logic [CUR:1][511:0] beat_data;
  logic [CUR:1][63:0]  beat_meta;
  logic [CUR:2][5:0]   beat_empty;
  logic [CUR:2][2:0]   beat_index;
  logic [CUR:2]        beat_err;
  logic [CUR:2]        beat_valid;
  logic [CUR:2]        beat_raw;
  logic [CUR:2]        beat_sop;
  logic [CUR:2]        beat_eop;

  logic [511:0]        port_data;
  logic                open;
  logic                gap_seen;
  logic [2:0]          index_count;
  logic [2:0]          index_next;
  logic                taken;
  logic                stray;
  logic                cut;
  logic                gap;
  logic [CUR:2]        stage_load;
  logic [CUR:2]        stage_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sop   <= 1'b0;
      port_eop   <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_sop   <= in_sop;
      port_eop   <= in_eop;
    end
  end

  always_ff @(posedge clk) begin
    port_empty   <= in_empty;
    port_data    <= in_data;
    beat_meta[1] <= in_meta;
    tod_sec      <= time_sec;
    tod_ns       <= time_ns;
  end

  assign beat_data[1] = port_data;
  assign port_head    = port_data[511:16];

  // framing
  assign taken = port_valid & (port_sop | open);
  assign stray = port_valid & !port_sop & !open;
  assign cut   = port_valid & port_sop & open;
  assign gap   = !port_valid & open;

  always_comb begin
    index_next = index_count;
    if (port_sop) begin
      index_next = 3'd0;
    end else if (index_count != INDEX_LAST) begin
      index_next = index_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open         <= 1'b0;
      gap_seen     <= 1'b0;
      index_count  <= 3'd0;
      ev_pkt_in    <= 1'b0;
      ev_frame_err <= 1'b0;
    end else begin
      if (taken) begin
        open        <= !port_eop;
        index_count <= index_next;
      end
      if (taken && port_sop) begin
        gap_seen <= 1'b0;
      end else if (gap) begin
        gap_seen <= 1'b1;
      end
      ev_pkt_in    <= port_valid & port_sop;
      ev_frame_err <= stray | cut | gap;
    end
  end

  // beat stage clocks
  // A stage's data loads when a beat enters or leaves it, and holds while the stage
  // stays idle, where nothing reads it.
  for (genvar stage = 2; stage <= CUR; stage++) begin : g_stage_clock
    if (stage == 2) begin : g_first
      assign stage_load[stage] = taken | beat_valid[stage];
    end else begin : g_later
      assign stage_load[stage] = beat_valid[stage - 1] | beat_valid[stage];
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // qualified beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid[2] <= 1'b0;
      beat_raw[2]   <= 1'b0;
      beat_sop[2]   <= 1'b0;
      beat_eop[2]   <= 1'b0;
      beat_err[2]   <= 1'b0;
    end else begin
      beat_valid[2] <= taken;
      beat_raw[2]   <= port_valid;
      beat_sop[2]   <= taken & port_sop;
      beat_eop[2]   <= taken & port_eop;
      beat_err[2]   <= taken & port_eop & gap_seen & !port_sop;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    beat_empty[2] <= (taken & port_eop) ? port_empty : 6'd0;
    beat_index[2] <= index_next;
    beat_data[2]  <= beat_data[1];
    beat_meta[2]  <= beat_meta[1];
  end

  // delay line
  for (genvar stage = 3; stage <= CUR; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_err[stage] <= 1'b0;
      end else begin
        beat_err[stage] <= beat_err[stage - 1];
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      beat_empty[stage] <= beat_empty[stage - 1];
      beat_index[stage] <= beat_index[stage - 1];
      beat_data[stage]  <= beat_data[stage - 1];
      beat_meta[stage]  <= beat_meta[stage - 1];
    end
  end

  for (genvar stage = 3; stage <= CUR; stage++) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[stage] <= 1'b0;
        beat_raw[stage]   <= 1'b0;
        beat_sop[stage]   <= 1'b0;
        beat_eop[stage]   <= 1'b0;
      end else begin
        beat_valid[stage] <= beat_valid[stage - 1];
        beat_raw[stage]   <= beat_raw[stage - 1];
        beat_sop[stage]   <= beat_sop[stage - 1];
        beat_eop[stage]   <= beat_eop[stage - 1];
      end
    end
  end

  // parser taps
  assign walk_tail  = beat_data[2][15:0];
  assign walk_valid = beat_valid[2];
  assign walk_sop   = beat_sop[2];
  assign walk_eop   = beat_eop[2];
  assign walk_empty = beat_empty[2];

  for (genvar offset = 14; offset <= HEADER_LAST; offset++) begin : g_header
    assign header_data[8 * (HEADER_LAST - offset) +: 8] =
        beat_data[GROUPS + 2 - offset / 64][511 - 8 * (offset % 64) -: 8];
  end

  // record builder taps
  assign sample_ingress = beat_meta[4][63:32];
  assign pack_meta      = beat_meta[GROUPS + 4][31:0];
  assign stage_sop      = beat_sop[GROUPS+3:4];

  // realigner taps
  assign cur_data   = beat_data[CUR];
  assign cur_meta   = beat_meta[CUR];
  assign cur_valid  = beat_valid[CUR];
  assign cur_raw    = beat_raw[CUR];
  assign cur_sop    = beat_sop[CUR];
  assign cur_eop    = beat_eop[CUR];
  assign cur_empty  = beat_empty[CUR];
  assign cur_err    = beat_err[CUR];
  assign cur_index  = beat_index[CUR];
  assign next_raw   = beat_raw[CUR - 1];

endmodule
