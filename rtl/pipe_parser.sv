module pipe_parser #(
  parameter int PARSE_WINDOW_BYTES = 128,
  localparam int START_LAST = 22 + 4 * ((PARSE_WINDOW_BYTES - 23) / 4),
  localparam int POSITIONS = (START_LAST - 22) / 4 + 1,
  localparam int WALKED = (START_LAST + 2) / 64 + 1,
  // last byte that the option header and the largest record reach
  localparam int REACH_LAST = START_LAST + 43,
  localparam int GROUPS = (REACH_LAST / 64 + 1 > 3) ? REACH_LAST / 64 + 1 : 3,
  localparam int HEADER_LAST = START_LAST + 11,
  localparam int HEADER_BITS = 8 * (HEADER_LAST - 13)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        stamp_en,
  input  logic                        hist_en,
  input  logic [2:0]                  bin_shift,
  input  logic [15:0]                 match_class,
  input  logic [7:0]                  match_type,

  input  logic [511:16]               port_head,
  input  logic                        port_valid,
  input  logic                        port_sop,
  input  logic                        port_eop,
  input  logic [5:0]                  port_empty,

  input  logic [15:0]                 walk_tail,
  input  logic                        walk_valid,
  input  logic                        walk_sop,
  input  logic                        walk_eop,
  input  logic [5:0]                  walk_empty,

  input  logic [HEADER_BITS-1:0]      header_data,

  output logic                        dec_sop,
  output logic                        dec_traced,
  output logic                        dec_hist_en,
  output logic [2:0]                  dec_bin_shift,
  output logic                        dec_overflow,
  output logic [3:0]                  dec_length4,
  output logic [7:0]                  dec_start,
  output logic [8:0]                  dec_insert_end,
  output logic [POSITIONS-1:0]        dec_position,
  output logic [7:0][7:0]             dec_place,
  output logic [15:0]                 dec_rotate,
  output logic [5:0]                  dec_ttl,
  output logic [23:0]                 dec_spi,
  output logic [7:0]                  dec_nsh_byte,
  output logic [7:0]                  dec_tlv_byte,
  output logic [7:0]                  dec_flags_byte,
  output logic [7:0]                  dec_remain_byte,

  output logic                        ev_traced,
  output logic                        ev_opt_later,
  output logic                        ev_unsupported,
  output logic                        ev_overflow,
  output logic                        ev_malformed
);

  // predecode of one beat's 16 tlv positions

  logic [61:0][7:0]  port_byte;
  logic [2:0]        group_count;
  logic [WALKED-1:0] group_hot;
  logic              sop_now;
  logic              nsh_now;
  logic [15:0]       held_class;
  logic [7:0]        held_type;
  logic [15:0]       packet_class;
  logic [7:0]        packet_type;
  logic              match_clk;

  logic [15:0]       pre_valid;
  logic [15:0]       pre_match;
  logic [119:0]      pre_hit;
  logic [15:0]       pre_far;
  logic [15:0][5:0]  pre_target;
  logic              predecode_clk;

  function automatic int pair(input int from, input int to);
    return to * (to - 1) / 2 + from;
  endfunction

  for (genvar n = 0; n < 62; n++) begin : g_port_byte
    assign port_byte[n] = port_head[511 - 8 * n -: 8];
  end

  assign sop_now = port_valid & port_sop;
  assign nsh_now = (port_byte[12] == 8'h89) & (port_byte[13] == 8'h4f)
                 & (port_byte[14][7:6] == 2'd0) & (port_byte[16][3:0] == 4'd2);

  for (genvar g = 0; g < WALKED; g++) begin : g_group_hot
    assign group_hot[g] = sop_now ? (g == 0) : (group_count == 3'(g));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= 3'(GROUPS);
    end else if (sop_now) begin
      group_count <= 3'd1;
    end else if (group_count != 3'(GROUPS)) begin
      group_count <= group_count + 3'd1;
    end
  end

  // the walk reads the predecoded links only behind a valid position
  clock_gate u_predecode_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (predecode_clk)
  );

  // MATCH is taken with the sop beat and held for the rest of the packet
  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (sop_now),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    held_class <= match_class;
    held_type  <= match_type;
  end

  assign packet_class = sop_now ? match_class : held_class;
  assign packet_type  = sop_now ? match_type : held_type;

  for (genvar i = 0; i < 16; i++) begin : g_predecode
    logic [23:0]       tlv_key;
    logic [6:0]        tlv_length;
    logic [3:1]        held_byte;
    logic [2:0]        key_equal;
    logic [WALKED-1:0] in_window;

    if (i == 0) begin : g_straddle
      assign tlv_key    = {walk_tail, port_byte[0]};
      assign tlv_length = port_byte[1][6:0];
      assign held_byte  = 3'b111;
    end else begin : g_within
      assign tlv_key    = {port_byte[4 * i - 2], port_byte[4 * i - 1], port_byte[4 * i]};
      assign tlv_length = port_byte[4 * i + 1][6:0];
      for (genvar b = 0; b < 4; b++) begin : g_inside
        assign held_byte[3 - b] = !port_eop | (port_empty <= 6'(65 - 4 * i - b));
      end
    end

    // a byte past the end of the packet never matches
    assign key_equal[2] = held_byte[3] & (tlv_key[23:16] == packet_class[15:8]);
    assign key_equal[1] = held_byte[2] & (tlv_key[15:8] == packet_class[7:0]);
    assign key_equal[0] = held_byte[1] & (tlv_key[7:0] == packet_type);

    for (genvar g = 0; g < WALKED; g++) begin : g_in_window
      localparam int N = 16 * g + i - 6;
      if (N >= 0 && N < POSITIONS) begin : g_window
        assign in_window[g] = group_hot[g];
      end else begin : g_outside
        assign in_window[g] = 1'b0;
      end
    end

    logic [5:0] jump;
    logic [6:0] landing;

    assign jump = {1'b0, tlv_length[6:2]} + 6'(|tlv_length[1:0]) + 6'd1;
    assign landing = 7'(i) + {1'b0, jump};

    always_ff @(posedge clk) begin
      pre_valid[i] <= port_valid & (|in_window);
    end

    always_ff @(posedge predecode_clk) begin
      pre_match[i]  <= &key_equal;
      pre_far[i]    <= landing >= 7'd16;
      pre_target[i] <= 6'(landing - 7'd16);
    end

    // links inside the beat are decoded here to keep the walk shallow
    for (genvar j = i + 1; j < 16; j++) begin : g_hit
      always_ff @(posedge predecode_clk) begin
        pre_hit[pair(i, j)] <= jump == 6'(j - i);
      end
    end
  end

  // chained walk, one beat per cycle

  logic        carry_valid;
  logic [5:0]  carry_index;
  logic        walk_on;
  logic [2:0]  walk_age;

  logic        start;
  logic        more;
  logic [2:0]  group_now;
  logic [15:0] carry_in;
  logic [15:0] reach;
  logic [15:0] leave;
  logic [5:0]  leave_index;
  logic        pass;
  logic        next_valid;
  logic [5:0]  next_index;
  logic        keep_walking;
  logic [15:0] matched;
  logic        many_match;
  logic        later_here;
  logic        found_late;
  logic        cut_or_gap;

  assign start = walk_sop;
  assign more = walk_on & walk_valid & !walk_sop;
  assign group_now = start ? 3'd0 : walk_age;
  assign keep_walking = (start | more) & !walk_eop & (group_now != 3'(GROUPS - 1));
  assign cut_or_gap = walk_on & (!walk_valid | walk_sop);

  // the carry is loaded a cycle early from the port beat, so the walk starts from a register
  for (genvar j = 0; j < 16; j++) begin : g_carry_in
    assign carry_in[j] = carry_valid & (carry_index == 6'(j));
  end

  // the lower half is walked in series; the upper half is walked from each
  // possible entry position at the same time and the real entry picks one
  logic [7:0]        reach_low;
  logic [15:8]       reach_high;
  logic [15:8]       entry;

  for (genvar j = 0; j < 8; j++) begin : g_reach_low
    logic on;
    if (j == 0) begin : g_first
      assign on = pre_valid[0] & carry_in[0];
    end else begin : g_rest
      logic [j-1:0] from;
      for (genvar i = 0; i < j; i++) begin : g_from
        assign from[i] = g_reach_low[i].on & pre_hit[pair(i, j)];
      end
      assign on = pre_valid[j] & (carry_in[j] | (|from));
    end
    assign reach_low[j] = on;
  end

  for (genvar e = 8; e < 16; e++) begin : g_entry
    logic [7:0] from;
    for (genvar i = 0; i < 8; i++) begin : g_from
      assign from[i] = reach_low[i] & pre_hit[pair(i, e)];
    end
    assign entry[e] = carry_in[e] | (|from);

    for (genvar j = e; j < 16; j++) begin : g_path
      logic on;
      if (j == e) begin : g_start
        assign on = pre_valid[j];
      end else begin : g_later
        logic [j-1:e] from_path;
        for (genvar i = e; i < j; i++) begin : g_from
          assign from_path[i] = g_path[i].on & pre_hit[pair(i, j)];
        end
        assign on = pre_valid[j] & (|from_path);
      end
    end
  end

  for (genvar j = 8; j < 16; j++) begin : g_reach_high
    logic [j:8] through;
    for (genvar e = 8; e <= j; e++) begin : g_through
      assign through[e] = entry[e] & g_entry[e].g_path[j].on;
    end
    assign reach_high[j] = |through;
  end

  assign reach = {reach_high, reach_low};

  assign leave = reach & pre_far;
  assign pass = carry_valid & (carry_index >= 6'd16);

  always_comb begin
    leave_index = '0;
    for (int i = 0; i < 16; i++) begin
      leave_index = leave_index | (leave[i] ? pre_target[i] : 6'd0);
    end
  end

  assign next_valid = (|leave) | pass;
  assign next_index = leave_index | (pass ? carry_index - 6'd16 : 6'd0);

  assign matched = reach & pre_match;

  // the first and later options are sorted out a cycle behind the walk,
  // off its critical path, and merged into the entry it updated
  logic [15:0]      matched_late;
  logic             before_late;
  logic             found_seen;
  logic [GROUPS:1]  later_slot;

  always_ff @(posedge clk) begin
    matched_late <= matched;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_slot <= '0;
    end else begin
      later_slot[1] <= start;
      for (int a = 1; a < GROUPS; a++) begin
        later_slot[a + 1] <= more & (walk_age == 3'(a));
      end
    end
  end

  assign found_late = |matched_late;

  always_comb begin
    many_match = 1'b0;
    for (int j = 1; j < 16; j++) begin
      many_match = many_match | (matched_late[j] & (|(matched_late & ((16'd1 << j) - 16'd1))));
    end
  end

  assign later_here = before_late ? found_late : many_match;

  // options already found in the packet's earlier beats
  assign before_late = !later_slot[1] & found_seen;

  always_ff @(posedge clk) begin
    found_seen <= before_late | found_late;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_on    <= 1'b0;
      walk_age   <= 3'd0;
    end else if (start || more) begin
      walk_on    <= keep_walking;
      walk_age   <= group_now + 3'd1;
    end else begin
      walk_on    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      carry_index <= 6'd0;
    end else if (sop_now) begin
      carry_valid <= nsh_now;
      carry_index <= 6'd6;
    end else begin
      carry_valid <= next_valid & keep_walking & port_valid;
      carry_index <= next_index;
    end
  end

  // walk results aligned to the sop age

  logic [GROUPS:1]                  line_present;
  logic [GROUPS:1]                  line_found;
  logic [GROUPS:1]                  line_later;
  logic [GROUPS:1]                  line_abort;
  logic [GROUPS:1]                  line_ended;
  logic [GROUPS:1][1:0]             line_eop_index;
  logic [GROUPS:1][5:0]             line_empty;
  logic [GROUPS:1][POSITIONS-1:0]   line_position;
  logic [GROUPS-1:0][POSITIONS-1:0] group_position;
  logic [GROUPS:1]                  line_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_position
    for (genvar n = 0; n < POSITIONS; n++) begin : g_bit
      if ((n + 6) / 16 == g) begin : g_own
        localparam int I = (n + 6) % 16;
        if (I == 0) begin : g_lowest
          assign group_position[g][n] = matched_late[0] & !before_late;
        end else begin : g_higher
          assign group_position[g][n] = matched_late[I] & !(|matched_late[I-1:0]) & !before_late;
        end
      end else begin : g_other
        assign group_position[g][n] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_present[1] <= 1'b0;
    end else begin
      line_present[1] <= start;
    end
  end

  // A line's fields load as its packet enters the line, and are read only while the
  // line is present.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (line_clk[1])
  );

  always_ff @(posedge line_clk[1]) begin
    line_found[1]     <= 1'b0;
    line_later[1]     <= 1'b0;
    line_abort[1]     <= 1'b0;
    line_ended[1]     <= walk_eop;
    line_eop_index[1] <= 2'd0;
    line_empty[1]     <= walk_empty;
    line_position[1]  <= '0;
  end

  for (genvar a = 1; a < GROUPS; a++) begin : g_line
    logic hit;
    logic drop;

    assign hit = more & (walk_age == 3'(a));
    assign drop = cut_or_gap & (walk_age == 3'(a));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_present[a + 1] <= 1'b0;
      end else begin
        line_present[a + 1] <= line_present[a];
      end
    end

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_present[a]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[a + 1])
    );

    always_ff @(posedge line_clk[a + 1]) begin
      line_found[a + 1]    <= line_found[a] | (later_slot[a] & found_late);
      line_later[a + 1]    <= line_later[a] | (later_slot[a] & later_here);
      line_abort[a + 1]    <= line_abort[a] | drop;
      line_ended[a + 1]    <= line_ended[a] | (hit & walk_eop);
      line_position[a + 1] <= line_position[a] | (later_slot[a] ? group_position[a - 1] : '0);
      if (hit && walk_eop) begin
        line_eop_index[a + 1] <= 2'(a);
        line_empty[a + 1]     <= walk_empty;
      end else begin
        line_eop_index[a + 1] <= line_eop_index[a];
        line_empty[a + 1]     <= line_empty[a];
      end
    end
  end

  // option header extraction, only the bytes that are decoded

  localparam int PICKS = 6;
  localparam int PICK_OFFSET [PICKS] = '{3, 6, 7, 8, 9, 10};

  logic [PICKS-1:0][7:0]  header_pick;
  logic [POSITIONS-1:0]   position_last;

  assign position_last = line_position[GROUPS] | (later_slot[GROUPS] ? group_position[GROUPS - 1] : '0);

  logic [7:0]            start_pick;

  function automatic logic [7:0] header_byte(input logic [HEADER_BITS-1:0] bytes, input int offset);
    return bytes[8 * (HEADER_LAST - offset) +: 8];
  endfunction

  always_comb begin
    header_pick = '0;
    start_pick = '0;
    for (int n = 0; n < POSITIONS; n++) begin
      for (int t = 0; t < PICKS; t++) begin
        header_pick[t] = header_pick[t] | (position_last[n] ? header_byte(header_data, 22 + 4 * n + PICK_OFFSET[t]) : 8'h00);
      end
      start_pick = start_pick | (position_last[n] ? 8'(22 + 4 * n) : 8'h00);
    end
  end

  logic                   opt_present;
  logic                   opt_found;
  logic                   opt_later;
  logic                   opt_abort;
  logic                   opt_ended;
  logic [1:0]             opt_eop_index;
  logic [5:0]             opt_empty;
  logic [POSITIONS-1:0]   opt_position;
  logic [7:0]             opt_start;
  logic [PICKS-1:0][7:0]  opt_header;
  logic [3:0]             opt_base_high;
  logic [7:0]             opt_base_low;
  logic [23:0]            opt_spi;
  logic                   option_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opt_present <= 1'b0;
    end else begin
      opt_present <= line_present[GROUPS];
    end
  end

  clock_gate u_option_gate (
    .clk         (clk),
    .enable      (line_present[GROUPS]),
    .test_enable (scan_en),
    .gated_clk   (option_clk)
  );

  always_ff @(posedge option_clk) begin
    opt_found     <= line_found[GROUPS] | (later_slot[GROUPS] & found_late);
    opt_later     <= line_later[GROUPS] | (later_slot[GROUPS] & later_here);
    opt_abort     <= line_abort[GROUPS];
    opt_ended     <= line_ended[GROUPS];
    opt_eop_index <= line_eop_index[GROUPS];
    opt_empty     <= line_empty[GROUPS];
    opt_position  <= position_last;
    opt_start     <= start_pick;
    opt_header    <= header_pick;
    opt_base_high <= 4'(header_byte(header_data, 14));
    opt_base_low  <= header_byte(header_data, 15);
    opt_spi       <= {header_byte(header_data, 18), header_byte(header_data, 19), header_byte(header_data, 20)};
  end

  // option decode and decision

  logic [5:0]  nsh_length;
  logic [6:0]  tlv_length;
  logic [4:0]  node_length;
  logic [6:0]  remain;
  logic [23:0] trace_word;
  logic [6:0]  trace_bits;
  logic        trace_other;
  logic [3:0]  length4;
  logic [8:0]  nsh_end;
  logic [8:0]  option_end;
  logic [8:0]  tlv_end;
  logic [8:0]  packet_length;
  logic        option_ok;
  logic        malformed;
  logic        unsupported;
  logic        overflow;
  logic        judge_malformed;
  logic        judge_unsupported;
  logic        judge_overflow;
  logic        judge_traced;
  logic [7:0]  present;
  logic [7:0][7:0] place;
  logic [3:0]  rotate_by;

  assign nsh_length  = opt_base_low[5:0];
  assign tlv_length  = opt_header[0][6:0];
  assign node_length = opt_header[1][7:3];
  assign remain      = opt_header[2][6:0];
  assign trace_word  = {opt_header[3], opt_header[4], opt_header[5]};

  // trace-type bit 0 is the most significant bit of the field
  assign trace_bits  = {trace_word[15], trace_word[17], trace_word[19], trace_word[20],
                        trace_word[21], trace_word[22], trace_word[23]};
  assign trace_other = trace_word[18] | trace_word[16] | (|trace_word[14:0]);

  assign length4 = 4'(trace_bits[0]) + 4'(trace_bits[1]) + 4'(trace_bits[2]) + 4'(trace_bits[3])
                 + 4'(trace_bits[4]) + 4'(trace_bits[5]) + {2'b00, trace_bits[6], 1'b0};

  // record word of each field in trace-type order, and the word offset of
  // the record within its beat, counted in 4-byte words from byte 2
  assign present   = {trace_bits[6], trace_bits};
  assign rotate_by = 4'((opt_start + 8'd10) >> 2);

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      logic [2:0] count;
      count = 3'd0;
      for (int e = 0; e < f; e++) begin
        count = count + 3'(present[e]);
      end
      place[f] = present[f] ? 8'(1 << count) : 8'h00;
    end
  end

  assign nsh_end       = 9'd14 + {1'b0, nsh_length, 2'b00};
  assign option_end    = {1'b0, opt_start} + 9'd12;
  assign tlv_end       = {1'b0, opt_start} + 9'd4 + {1'b0, {1'b0, tlv_length[6:2]} + 6'(|tlv_length[1:0]), 2'b00};
  assign packet_length = {3'(opt_eop_index) + 3'd1, 6'd0} - {3'b000, opt_empty};

  // an option header past the nsh end needs no test of its own: with a tlv length
  // of 8 or more the tlv end test catches it, and that also covers a length below 2 words
  assign option_ok   = opt_present & opt_found & !opt_abort;
  assign malformed   = (opt_ended & (option_end > packet_length)) | (tlv_length < 7'd8) | (tlv_end > nsh_end);
  assign unsupported = trace_other | (length4 == 4'd0) | ({1'b0, node_length} != {2'b00, length4});
  assign overflow    = ({3'b000, length4} > remain) | ({1'b0, nsh_length} + {3'b000, length4} > 7'd63)
                     | ({1'b0, tlv_length} + {2'b00, length4, 2'b00} > 8'd127);

  assign judge_malformed   = option_ok & malformed;
  assign judge_unsupported = option_ok & !malformed & unsupported;
  assign judge_overflow    = option_ok & !malformed & !unsupported & stamp_en & overflow;
  assign judge_traced      = option_ok & !malformed & !unsupported & stamp_en & !overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_sop        <= 1'b0;
      dec_traced     <= 1'b0;
      dec_overflow   <= 1'b0;
      ev_opt_later   <= 1'b0;
      ev_unsupported <= 1'b0;
      ev_malformed   <= 1'b0;
    end else begin
      dec_sop        <= opt_present;
      dec_traced     <= judge_traced;
      dec_overflow   <= judge_overflow;
      ev_opt_later   <= option_ok & opt_later;
      ev_unsupported <= judge_unsupported;
      ev_malformed   <= judge_malformed;
    end
  end

  assign ev_traced   = dec_traced;
  assign ev_overflow = dec_overflow;

  // the decision fields are read only with dec_sop; CTRL is read here once for the packet,
  // stamp_en in the judgement and hist_en and bin_shift with it
  logic decision_clk;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (opt_present),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    dec_length4     <= length4;
    dec_start       <= opt_start;
    dec_insert_end  <= option_end + {3'b000, length4, 2'b00};
    dec_position    <= opt_position;
    dec_place       <= place;
    dec_rotate      <= 16'(1 << rotate_by);
    dec_ttl         <= {opt_base_high, opt_base_low[7:6]};
    dec_spi         <= opt_spi;
    dec_nsh_byte    <= {opt_base_low[7:6], nsh_length + {2'b00, length4}};
    dec_tlv_byte    <= {opt_header[0][7], tlv_length + {1'b0, length4, 2'b00}};
    dec_flags_byte  <= opt_header[1] | 8'h04;
    dec_remain_byte <= {opt_header[2][7], remain - {3'b000, length4}};
    dec_hist_en     <= hist_en;
    dec_bin_shift   <= bin_shift;
  end

endmodule
