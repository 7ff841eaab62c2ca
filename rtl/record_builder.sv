module record_builder #(
  parameter int PARSE_WINDOW_BYTES = 128,
  localparam int START_LAST = 22 + 4 * ((PARSE_WINDOW_BYTES - 23) / 4),
  // last byte that the option header and the largest record reach
  localparam int REACH_LAST = START_LAST + 43,
  localparam int GROUPS = (REACH_LAST / 64 + 1 > 3) ? REACH_LAST / 64 + 1 : 3,
  localparam int EXTRA = GROUPS - 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [31:0]       sample_ingress,
  input  logic [31:0]       pack_meta,
  input  logic [GROUPS+3:4] stage_sop,
  input  logic [31:0]       tod_sec,
  input  logic [29:0]       tod_ns,

  input  logic [23:0]       node_id,
  input  logic [55:0]       node_id_wide,
  input  logic [15:0]       if_id,

  input  logic              dec_sop,
  input  logic              dec_traced,
  input  logic              dec_hist_en,
  input  logic [2:0]        dec_bin_shift,
  input  logic [7:0][7:0]   dec_place,
  input  logic [15:0]       dec_rotate,
  input  logic [5:0]        dec_ttl,
  input  logic [23:0]       dec_spi,

  output logic [7:0][31:0]  rec_field,
  output logic [7:0][15:0]  rec_place,

  output logic              upd_valid,
  output logic [23:0]       upd_spi,
  output logic [3:0]        upd_bin
);

  localparam logic [31:0] SECOND_NS = 32'd1_000_000_000;

  // Each time register loads only as the sop beat passes its stage, because the record
  // reads the time of that beat alone.
  logic [GROUPS+3:4] time_clk;

  for (genvar stage = 4; stage <= GROUPS + 3; stage++) begin : g_time_clock
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_sop[stage]),
      .test_enable (scan_en),
      .gated_clk   (time_clk[stage])
    );
  end

  // time of the sop beat
  logic [31:0] sample_sec;
  logic [29:0] sample_ns;
  logic [32:0] difference;

  always_ff @(posedge time_clk[4]) begin
    sample_sec <= tod_sec;
    sample_ns  <= tod_ns;
    difference <= {3'b000, tod_ns} - {1'b0, sample_ingress};
  end

  // transit delay modulo one second; the add and the select take a cycle each
  logic [31:0] delay_sec;
  logic [29:0] delay_ns;
  logic        delay_negative;
  logic [31:0] delay_plain;
  logic [31:0] delay_wrapped;
  logic [31:0] delay;

  always_ff @(posedge time_clk[5]) begin
    delay_sec      <= sample_sec;
    delay_ns       <= sample_ns;
    delay_negative <= difference[32];
    delay_plain    <= difference[31:0];
    delay_wrapped  <= difference[31:0] + SECOND_NS;
  end

  assign delay = delay_negative ? delay_wrapped : delay_plain;

  logic [EXTRA:0][31:0] field_sec;
  logic [EXTRA:0][29:0] field_ns;
  logic [EXTRA:0][31:0] field_delay;

  always_ff @(posedge time_clk[6]) begin
    field_sec[0]   <= delay_sec;
    field_ns[0]    <= delay_ns;
    field_delay[0] <= delay;
  end

  for (genvar e = 1; e <= EXTRA; e++) begin : g_extra
    always_ff @(posedge time_clk[6 + e]) begin
      field_sec[e]   <= field_sec[e - 1];
      field_ns[e]    <= field_ns[e - 1];
      field_delay[e] <= field_delay[e - 1];
    end
  end

  // fields held for the packet; the realigner places them with rec_place
  logic [5:0]  held_ttl;
  logic [7:0]  held_port;
  logic [23:0] held_depth;
  logic [31:0] held_sec;
  logic [29:0] held_ns;
  logic [31:0] held_delay;
  logic [23:0] held_node_id;
  logic [15:0] held_if_id;
  logic [55:0] held_node_wide;
  logic        record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (dec_sop),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    held_ttl   <= dec_ttl;
    held_port  <= pack_meta[7:0];
    held_depth <= pack_meta[31:8];
    held_sec   <= field_sec[EXTRA];
    held_ns    <= field_ns[EXTRA];
    held_delay <= field_delay[EXTRA];
    held_node_id   <= node_id;
    held_if_id     <= if_id;
    held_node_wide <= node_id_wide;
  end

  assign rec_field[0] = {2'b00, held_ttl, held_node_id};
  assign rec_field[1] = {8'h00, held_port, held_if_id};
  assign rec_field[2] = held_sec;
  assign rec_field[3] = {2'b00, held_ns};
  assign rec_field[4] = held_delay;
  assign rec_field[5] = {8'h00, held_depth};
  assign rec_field[6] = {2'b00, held_ttl, held_node_wide[55:32]};
  assign rec_field[7] = held_node_wide[31:0];

  // word slot of each field, its place in the record turned by the offset
  always_ff @(posedge record_clk) begin
    for (int f = 0; f < 8; f++) begin
      for (int j = 0; j < 16; j++) begin
        logic slot;
        slot = 1'b0;
        for (int u = 0; u < 8; u++) begin
          slot = slot | (dec_place[f][u] & dec_rotate[(j - u + 16) % 16]);
        end
        rec_place[f][j] <= slot;
      end
    end
  end

  // histogram update, one per inserted record while hist_en was set at the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= dec_sop & dec_traced & dec_hist_en;
    end
  end

  // log2 bin of the held delay, at the configured scale
  // The bin is taken from the delay register in the next cycle, not from the select
  // ahead of it, so that the compares, the shift and the encode have a whole period.
  // delay_reach[k] is set for a delay of 2^k ns or more, and bin b for 2^(b + s) ns or
  // more, so the bin is the count of set bin_reach bits.
  logic [22:1] delay_reach;
  logic [15:1] bin_reach;
  logic [3:0]  bin_now;

  always_comb begin
    for (int k = 1; k <= 22; k++) begin
      delay_reach[k] = |(field_delay[EXTRA] >> k);
    end
  end

  always_comb begin
    for (int b = 1; b <= 15; b++) begin
      bin_reach[b] = delay_reach[b + int'(dec_bin_shift)];
    end
  end

  assign bin_now[3] = bin_reach[8];
  assign bin_now[2] = bin_reach[12] | (bin_reach[4] & ~bin_reach[8]);
  assign bin_now[1] = bin_reach[14] | (bin_reach[10] & ~bin_reach[12]) | (bin_reach[6] & ~bin_reach[8])
                    | (bin_reach[2] & ~bin_reach[4]);
  assign bin_now[0] = bin_reach[15] | (bin_reach[13] & ~bin_reach[14]) | (bin_reach[11] & ~bin_reach[12])
                    | (bin_reach[9] & ~bin_reach[10]) | (bin_reach[7] & ~bin_reach[8])
                    | (bin_reach[5] & ~bin_reach[6]) | (bin_reach[3] & ~bin_reach[4])
                    | (bin_reach[1] & ~bin_reach[2]);

  // the histogram reads these only with upd_valid, which follows dec_sop
  always_ff @(posedge record_clk) begin
    upd_spi <= dec_spi;
    upd_bin <= bin_now;
  end

endmodule
