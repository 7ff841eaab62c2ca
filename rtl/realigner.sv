module realigner #(
  parameter int PARSE_WINDOW_BYTES = 128,
  localparam int START_LAST = 22 + 4 * ((PARSE_WINDOW_BYTES - 23) / 4),
  localparam int POSITIONS = (START_LAST - 22) / 4 + 1,
  // last byte that the option header and the largest record reach
  localparam int REACH_LAST = START_LAST + 43,
  localparam int GROUPS = (REACH_LAST / 64 + 1 > 3) ? REACH_LAST / 64 + 1 : 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        dec_sop,
  input  logic                        dec_traced,
  input  logic                        dec_overflow,
  input  logic [3:0]                  dec_length4,
  input  logic [7:0]                  dec_start,
  input  logic [8:0]                  dec_insert_end,
  input  logic [POSITIONS-1:0]        dec_position,
  input  logic [7:0]                  dec_nsh_byte,
  input  logic [7:0]                  dec_tlv_byte,
  input  logic [7:0]                  dec_flags_byte,
  input  logic [7:0]                  dec_remain_byte,
  input  logic [7:0][31:0]            rec_field,
  input  logic [7:0][15:0]            rec_place,

  input  logic [511:0]                cur_data,
  input  logic [63:0]                 cur_meta,
  input  logic                        cur_valid,
  input  logic                        cur_raw,
  input  logic                        cur_sop,
  input  logic                        cur_eop,
  input  logic [5:0]                  cur_empty,
  input  logic                        cur_err,
  input  logic [2:0]                  cur_index,
  input  logic                        next_raw,

  output logic                        out_valid,
  output logic                        out_sop,
  output logic                        out_eop,
  output logic [5:0]                  out_empty,
  output logic                        out_err,
  output logic [511:0]                out_data,
  output logic [63:0]                 out_meta,

  output logic                        ev_spill_drop
);

  localparam logic [2:0] INDEX_LAST = 3'(GROUPS);

  // packet context, selects copied once per 64-bit slice

  logic [8:0]               insert_at;
  logic                     ctx_traced;
  logic                     ctx_overflow;
  logic [3:0]               ctx_length4;
  logic [7:0][7:0]          ctx_shift;
  logic [GROUPS-1:0][31:0]  ctx_keep;
  logic [GROUPS-1:0][31:0]  ctx_record;
  logic [POSITIONS-1:0]     ctx_position;
  logic [7:0]               ctx_nsh_byte;
  logic [7:0]               ctx_tlv_byte;
  logic [7:0]               ctx_flags_byte;
  logic [7:0]               ctx_remain_byte;

  logic                     context_clk;

  assign insert_at = {1'b0, dec_start} + 9'd12;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (dec_sop),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // no reset: every beat that reads the context comes after a decision that loaded it
  always_ff @(posedge context_clk) begin
    ctx_traced      <= dec_traced;
    ctx_overflow    <= dec_overflow;
    ctx_length4     <= dec_length4;
    ctx_position    <= dec_position;
    ctx_nsh_byte    <= dec_nsh_byte;
    ctx_tlv_byte    <= dec_tlv_byte;
    ctx_flags_byte  <= dec_flags_byte;
    ctx_remain_byte <= dec_remain_byte;
    for (int slice = 0; slice < 8; slice++) begin
      for (int d = 0; d < 8; d++) begin
        ctx_shift[slice][d] <= dec_length4 == 4'(d + 1);
      end
    end
    for (int k = 0; k < GROUPS; k++) begin
      for (int h = 0; h < 32; h++) begin
        ctx_keep[k][h]   <= 9'(64 * k + 2 * h) < insert_at;
        ctx_record[k][h] <= (9'(64 * k + 2 * h) >= insert_at) & (9'(64 * k + 2 * h) < dec_insert_end);
      end
    end
  end

  // previous beat

  logic [255:0] tail;
  logic [2:0]   last_index;
  logic [5:0]   last_empty;
  logic         last_err;
  logic         spill_need;
  logic         merge_clk;

  // The previous beat is read by the next beat of its packet and by the spill beat, so it
  // shares the merge stage's clock. Across a gap of two idle cycles or more it keeps an
  // older word, where the data after the gap is not specified.
  always_ff @(posedge merge_clk) begin
    tail       <= cur_data[255:0];
    last_index <= cur_index;
    last_empty <= cur_empty;
    last_err   <= cur_err;
  end

  // per-beat selects

  logic              grows;
  logic              need_now;
  logic              drop;
  logic              spill_go;
  logic              slot_valid;
  logic [2:0]        index_now;
  logic [GROUPS-1:0] beat_hot;
  logic [31:0]       keep_now;
  logic [31:0]       record_now;
  logic [15:0]       tlv_here;
  logic [15:0]       remain_here;

  assign grows      = {ctx_length4, 2'b00} > cur_empty;
  assign need_now   = cur_valid & cur_eop & ctx_traced & grows;
  assign drop       = need_now & next_raw;
  assign spill_go   = spill_need & !cur_raw;
  assign slot_valid = cur_valid | spill_go;
  assign index_now  = spill_go ? ((last_index == INDEX_LAST) ? INDEX_LAST : last_index + 3'd1) : cur_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_need <= 1'b0;
    end else begin
      spill_need <= need_now;
    end
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_beat_hot
    assign beat_hot[k] = index_now == 3'(k);
  end

  always_comb begin
    keep_now = '0;
    record_now = '0;
    tlv_here = '0;
    remain_here = '0;
    for (int k = 0; k < GROUPS; k++) begin
      keep_now   = keep_now | (beat_hot[k] ? ctx_keep[k] : 32'h0);
      record_now = record_now | (beat_hot[k] ? ctx_record[k] : 32'h0);
      for (int q = 0; q < 16; q++) begin
        if (16 * k + q - 6 >= 0 && 16 * k + q - 6 < POSITIONS) begin
          tlv_here[q] = tlv_here[q] | (beat_hot[k] & ctx_position[16 * k + q - 6]);
        end
        if (16 * k + q - 7 >= 0 && 16 * k + q - 7 < POSITIONS) begin
          remain_here[q] = remain_here[q] | (beat_hot[k] & ctx_position[16 * k + q - 7]);
        end
      end
    end
  end

  // header updates on the unshifted beat

  logic [63:0][7:0] kept;

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      kept[n] = cur_data[511 - 8 * n -: 8];
    end
    if (ctx_traced) begin
      for (int q = 0; q < 16; q++) begin
        if (tlv_here[q]) begin
          kept[4 * q + 1] = ctx_tlv_byte;
        end
        if (remain_here[q]) begin
          kept[4 * q + 1] = ctx_remain_byte;
        end
      end
      if (beat_hot[0]) begin
        kept[15] = ctx_nsh_byte;
      end
    end
    if (ctx_overflow) begin
      for (int q = 0; q < 16; q++) begin
        if (remain_here[q]) begin
          kept[4 * q] = ctx_flags_byte;
        end
      end
    end
  end

  // word shift by the record length

  logic [23:0][31:0] joined;
  logic [15:0][31:0] shifted;

  for (genvar w = 0; w < 8; w++) begin : g_join_tail
    assign joined[w] = tail[255 - 32 * w -: 32];
  end

  for (genvar w = 0; w < 16; w++) begin : g_join_cur
    assign joined[w + 8] = cur_data[511 - 32 * w -: 32];
  end

  // the slot after a packet holds no beat, so a spill beat takes nothing from it
  logic [7:0][7:0] take_cur;

  for (genvar slice = 0; slice < 8; slice++) begin : g_take_cur
    assign take_cur[slice] = ctx_shift[slice] & {8{!spill_go}};
  end

  always_comb begin
    shifted = '0;
    for (int w = 0; w < 16; w++) begin
      for (int d = 1; d <= 8; d++) begin
        if (w >= d) begin
          shifted[w] = shifted[w] | (take_cur[w / 2][d - 1] ? joined[8 + w - d] : 32'h0);
        end else begin
          shifted[w] = shifted[w] | (ctx_shift[w / 2][d - 1] ? joined[8 + w - d] : 32'h0);
        end
      end
    end
  end

  // record fields at their word slots; the slots start at byte 2 of the beat

  logic [31:0][15:0] rotated;

  always_comb begin
    rotated = '0;
    for (int h = 0; h < 32; h++) begin
      for (int f = 0; f < 8; f++) begin
        if (h % 2 == 1) begin
          rotated[h] = rotated[h] | (rec_place[f][(h - 1) / 2] ? rec_field[f][31:16] : 16'h0);
        end else begin
          rotated[h] = rotated[h] | (rec_place[f][(h / 2 + 15) % 16] ? rec_field[f][15:0] : 16'h0);
        end
      end
    end
  end

  // merge by 16-bit unit

  logic [511:0] merged;

  always_comb begin
    for (int h = 0; h < 32; h++) begin
      if (!slot_valid) begin
        merged[511 - 16 * h -: 16] = 16'h0;
      end else if (!ctx_traced || keep_now[h]) begin
        merged[511 - 16 * h -: 16] = {kept[2 * h], kept[2 * h + 1]};
      end else if (record_now[h]) begin
        merged[511 - 16 * h -: 16] = rotated[h];
      end else begin
        merged[511 - 16 * h -: 16] = shifted[h / 2][31 - 16 * (h % 2) -: 16];
      end
    end
  end

  // framing of the output beat

  logic       beat_eop;
  logic [5:0] beat_empty;
  logic       beat_err;

  always_comb begin
    beat_eop   = 1'b0;
    beat_empty = 6'd0;
    beat_err   = 1'b0;
    if (spill_go) begin
      beat_eop   = 1'b1;
      beat_empty = last_empty - {ctx_length4, 2'b00};
      beat_err   = last_err;
    end else if (cur_valid && cur_eop) begin
      if (need_now) begin
        beat_eop = drop;
        beat_err = drop;
      end else begin
        beat_eop   = 1'b1;
        beat_empty = ctx_traced ? cur_empty - {ctx_length4, 2'b00} : cur_empty;
        beat_err   = cur_err;
      end
    end
  end

  // output stages
  logic [1:0]         stage_valid;
  logic [1:0]         stage_sop;
  logic [1:0]         stage_eop;
  logic [1:0][5:0]    stage_empty;
  logic [1:0]         stage_err;
  logic [1:0][511:0]  stage_data;
  logic [1:0][63:0]   stage_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_sop     <= '0;
      stage_eop     <= '0;
      stage_empty   <= '0;
      stage_err     <= '0;
      ev_spill_drop <= 1'b0;
      out_valid     <= 1'b0;
      out_sop       <= 1'b0;
      out_eop       <= 1'b0;
      out_empty     <= 6'd0;
      out_err       <= 1'b0;
    end else begin
      stage_valid[0] <= slot_valid;
      stage_sop[0]   <= cur_valid & cur_sop;
      stage_eop[0]   <= beat_eop;
      stage_empty[0] <= beat_empty;
      stage_err[0]   <= beat_err;
      stage_valid[1] <= stage_valid[0];
      stage_sop[1]   <= stage_sop[0];
      stage_eop[1]   <= stage_eop[0];
      stage_empty[1] <= stage_empty[0];
      stage_err[1]   <= stage_err[0];
      ev_spill_drop  <= drop;
      out_valid      <= stage_valid[1];
      out_sop        <= stage_sop[1];
      out_eop        <= stage_eop[1];
      out_empty      <= stage_empty[1];
      out_err        <= stage_err[1];
    end
  end

  // output stage clocks
  // A stage loads when a beat enters or leaves it, so an idle stage holds zero. The merge
  // stage's entering slot includes the spill beat.
  logic merge_load;
  logic hold_load;
  logic hold_clk;
  logic out_load;
  logic out_clk;

  assign merge_load = slot_valid | stage_valid[0];
  assign hold_load  = stage_valid[0] | stage_valid[1];
  assign out_load   = stage_valid[1] | out_valid | !rst_n;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge merge_clk) begin
    stage_data[0] <= merged;
    stage_meta[0] <= cur_valid ? cur_meta : 64'h0;
  end

  always_ff @(posedge hold_clk) begin
    stage_data[1] <= stage_data[0];
    stage_meta[1] <= stage_meta[0];
  end

  // the output word is reset with out_valid, because the inner stages still hold the last
  // beats in the first cycles of a reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
      out_meta <= '0;
    end else begin
      out_data <= stage_data[1];
      out_meta <= stage_meta[1];
    end
  end

endmodule
