module oam_pipe #(
  parameter int PARSE_WINDOW_BYTES = 128,
  localparam int START_LAST = 22 + 4 * ((PARSE_WINDOW_BYTES - 23) / 4),
  localparam int POSITIONS = (START_LAST - 22) / 4 + 1,
  // last byte that the option header and the largest record reach
  localparam int REACH_LAST = START_LAST + 43,
  localparam int GROUPS = (REACH_LAST / 64 + 1 > 3) ? REACH_LAST / 64 + 1 : 3,
  localparam int HEADER_BITS = 8 * (START_LAST - 2)
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [5:0]    in_empty,
  input  logic [511:0]  in_data,
  input  logic [63:0]   in_meta,

  output logic          out_valid,
  output logic          out_sop,
  output logic          out_eop,
  output logic [5:0]    out_empty,
  output logic          out_err,
  output logic [511:0]  out_data,
  output logic [63:0]   out_meta,

  input  logic [31:0]   time_sec,
  input  logic [29:0]   time_ns,

  input  logic          bus_req,
  input  logic          bus_we,
  input  logic [12:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          bus_ack,
  output logic [31:0]   bus_rdata,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // configuration and events
  logic         stamp_en;
  logic         hist_en;
  logic         parity_invert;
  logic [2:0]   bin_shift;
  logic [23:0]  node_id;
  logic [55:0]  node_id_wide;
  logic [15:0]  if_id;
  logic [15:0]  match_class;
  logic [7:0]   match_type;
  logic         ev_pkt_in;
  logic         ev_traced;
  logic         ev_opt_later;
  logic         ev_unsupported;
  logic         ev_overflow;
  logic         ev_malformed;
  logic         ev_spill_drop;
  logic         ev_frame_err;
  logic         ev_hist_miss;
  logic         ev_hist_parity;
  logic         ev_hist_drop;
  logic         hist_req;
  logic         hist_we;
  logic [12:0]  hist_addr;
  logic [31:0]  hist_wdata;
  logic         hist_ack;
  logic [31:0]  hist_rdata;
  logic         hist_clear;
  logic         hist_busy;

  // beat taps
  logic [511:16]           port_head;
  logic                    port_valid;
  logic                    port_sop;
  logic                    port_eop;
  logic [5:0]              port_empty;
  logic [15:0]             walk_tail;
  logic                    walk_valid;
  logic                    walk_sop;
  logic                    walk_eop;
  logic [5:0]              walk_empty;
  logic [HEADER_BITS-1:0]  header_data;
  logic [31:0]             sample_ingress;
  logic [31:0]             pack_meta;
  logic [GROUPS+3:4]       stage_sop;
  logic [31:0]             tod_sec;
  logic [29:0]             tod_ns;
  logic [511:0]            cur_data;
  logic [63:0]             cur_meta;
  logic                    cur_valid;
  logic                    cur_raw;
  logic                    cur_sop;
  logic                    cur_eop;
  logic [5:0]              cur_empty;
  logic                    cur_err;
  logic [2:0]              cur_index;
  logic                    next_raw;

  // decision
  logic                    dec_sop;
  logic                    dec_traced;
  logic                    dec_hist_en;
  logic [2:0]              dec_bin_shift;
  logic                    dec_overflow;
  logic [3:0]              dec_length4;
  logic [7:0]              dec_start;
  logic [8:0]              dec_insert_end;
  logic [POSITIONS-1:0]    dec_position;
  logic [7:0][7:0]         dec_place;
  logic [15:0]             dec_rotate;
  logic [5:0]              dec_ttl;
  logic [23:0]             dec_spi;
  logic [7:0]              dec_nsh_byte;
  logic [7:0]              dec_tlv_byte;
  logic [7:0]              dec_flags_byte;
  logic [7:0]              dec_remain_byte;
  logic [7:0][31:0]        rec_field;
  logic [7:0][15:0]        rec_place;
  logic                    upd_valid;
  logic [23:0]             upd_spi;
  logic [3:0]              upd_bin;

  logic                    local_rst_n;

  assign scan_out = 8'h00;

  // reset stage at the boundary
  // The layout places this register by the rst_n pin and builds the partition's reset
  // fan-out from it, so the spine's reset route ends at one register.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  pipe_input #(
    .PARSE_WINDOW_BYTES(PARSE_WINDOW_BYTES)
  ) u_input (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_empty       (in_empty),
    .in_data        (in_data),
    .in_meta        (in_meta),
    .time_sec       (time_sec),
    .time_ns        (time_ns),
    .port_head      (port_head),
    .port_valid     (port_valid),
    .port_sop       (port_sop),
    .port_eop       (port_eop),
    .port_empty     (port_empty),
    .walk_tail      (walk_tail),
    .walk_valid     (walk_valid),
    .walk_sop       (walk_sop),
    .walk_eop       (walk_eop),
    .walk_empty     (walk_empty),
    .header_data    (header_data),
    .sample_ingress (sample_ingress),
    .pack_meta      (pack_meta),
    .stage_sop      (stage_sop),
    .tod_sec        (tod_sec),
    .tod_ns         (tod_ns),
    .cur_data       (cur_data),
    .cur_meta       (cur_meta),
    .cur_valid      (cur_valid),
    .cur_raw        (cur_raw),
    .cur_sop        (cur_sop),
    .cur_eop        (cur_eop),
    .cur_empty      (cur_empty),
    .cur_err        (cur_err),
    .cur_index      (cur_index),
    .next_raw       (next_raw),
    .ev_pkt_in      (ev_pkt_in),
    .ev_frame_err   (ev_frame_err)
  );

  pipe_parser #(
    .PARSE_WINDOW_BYTES(PARSE_WINDOW_BYTES)
  ) u_parser (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .stamp_en        (stamp_en),
    .hist_en         (hist_en),
    .bin_shift       (bin_shift),
    .match_class     (match_class),
    .match_type      (match_type),
    .port_head       (port_head),
    .port_valid      (port_valid),
    .port_sop        (port_sop),
    .port_eop        (port_eop),
    .port_empty      (port_empty),
    .walk_tail       (walk_tail),
    .walk_valid      (walk_valid),
    .walk_sop        (walk_sop),
    .walk_eop        (walk_eop),
    .walk_empty      (walk_empty),
    .header_data     (header_data),
    .dec_sop         (dec_sop),
    .dec_traced      (dec_traced),
    .dec_hist_en     (dec_hist_en),
    .dec_bin_shift   (dec_bin_shift),
    .dec_overflow    (dec_overflow),
    .dec_length4     (dec_length4),
    .dec_start       (dec_start),
    .dec_insert_end  (dec_insert_end),
    .dec_position    (dec_position),
    .dec_place       (dec_place),
    .dec_rotate      (dec_rotate),
    .dec_ttl         (dec_ttl),
    .dec_spi         (dec_spi),
    .dec_nsh_byte    (dec_nsh_byte),
    .dec_tlv_byte    (dec_tlv_byte),
    .dec_flags_byte  (dec_flags_byte),
    .dec_remain_byte (dec_remain_byte),
    .ev_traced       (ev_traced),
    .ev_opt_later    (ev_opt_later),
    .ev_unsupported  (ev_unsupported),
    .ev_overflow     (ev_overflow),
    .ev_malformed    (ev_malformed)
  );

  record_builder #(
    .PARSE_WINDOW_BYTES(PARSE_WINDOW_BYTES)
  ) u_record_builder (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .sample_ingress (sample_ingress),
    .pack_meta      (pack_meta),
    .stage_sop      (stage_sop),
    .tod_sec        (tod_sec),
    .tod_ns         (tod_ns),
    .node_id        (node_id),
    .node_id_wide   (node_id_wide),
    .if_id          (if_id),
    .dec_sop        (dec_sop),
    .dec_traced     (dec_traced),
    .dec_hist_en    (dec_hist_en),
    .dec_bin_shift  (dec_bin_shift),
    .dec_place      (dec_place),
    .dec_rotate     (dec_rotate),
    .dec_ttl        (dec_ttl),
    .dec_spi        (dec_spi),
    .rec_field      (rec_field),
    .rec_place      (rec_place),
    .upd_valid      (upd_valid),
    .upd_spi        (upd_spi),
    .upd_bin        (upd_bin)
  );

  realigner #(
    .PARSE_WINDOW_BYTES(PARSE_WINDOW_BYTES)
  ) u_realigner (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .dec_sop         (dec_sop),
    .dec_traced      (dec_traced),
    .dec_overflow    (dec_overflow),
    .dec_length4     (dec_length4),
    .dec_start       (dec_start),
    .dec_insert_end  (dec_insert_end),
    .dec_position    (dec_position),
    .dec_nsh_byte    (dec_nsh_byte),
    .dec_tlv_byte    (dec_tlv_byte),
    .dec_flags_byte  (dec_flags_byte),
    .dec_remain_byte (dec_remain_byte),
    .rec_field       (rec_field),
    .rec_place       (rec_place),
    .cur_data        (cur_data),
    .cur_meta        (cur_meta),
    .cur_valid       (cur_valid),
    .cur_raw         (cur_raw),
    .cur_sop         (cur_sop),
    .cur_eop         (cur_eop),
    .cur_empty       (cur_empty),
    .cur_err         (cur_err),
    .cur_index       (cur_index),
    .next_raw        (next_raw),
    .out_valid       (out_valid),
    .out_sop         (out_sop),
    .out_eop         (out_eop),
    .out_empty       (out_empty),
    .out_err         (out_err),
    .out_data        (out_data),
    .out_meta        (out_meta),
    .ev_spill_drop   (ev_spill_drop)
  );

  histogram u_histogram (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_spi       (upd_spi),
    .upd_bin       (upd_bin),
    .parity_invert (parity_invert),
    .acc_req       (hist_req),
    .acc_we        (hist_we),
    .acc_addr      (hist_addr),
    .acc_wdata     (hist_wdata),
    .acc_ack       (hist_ack),
    .acc_rdata     (hist_rdata),
    .clear_start   (hist_clear),
    .busy          (hist_busy),
    .ev_miss       (ev_hist_miss),
    .ev_parity     (ev_hist_parity),
    .ev_drop       (ev_hist_drop)
  );

  pipe_regs u_regs (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .scan_en        (scan_en),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .stamp_en       (stamp_en),
    .hist_en        (hist_en),
    .parity_invert  (parity_invert),
    .bin_shift      (bin_shift),
    .node_id        (node_id),
    .node_id_wide   (node_id_wide),
    .if_id          (if_id),
    .match_class    (match_class),
    .match_type     (match_type),
    .ev_pkt_in      (ev_pkt_in),
    .ev_traced      (ev_traced),
    .ev_opt_later   (ev_opt_later),
    .ev_unsupported (ev_unsupported),
    .ev_overflow    (ev_overflow),
    .ev_malformed   (ev_malformed),
    .ev_spill_drop  (ev_spill_drop),
    .ev_frame_err   (ev_frame_err),
    .ev_hist_miss   (ev_hist_miss),
    .ev_hist_parity (ev_hist_parity),
    .ev_hist_drop   (ev_hist_drop),
    .hist_req       (hist_req),
    .hist_we        (hist_we),
    .hist_addr      (hist_addr),
    .hist_wdata     (hist_wdata),
    .hist_ack       (hist_ack),
    .hist_rdata     (hist_rdata),
    .hist_clear     (hist_clear),
    .hist_busy      (hist_busy)
  );

endmodule
