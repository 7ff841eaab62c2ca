module histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        upd_valid,
  input  logic [23:0] upd_spi,
  input  logic [3:0]  upd_bin,
  input  logic        parity_invert,
  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [12:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [31:0] acc_rdata,
  input  logic        clear_start,
  output logic        busy,
  output logic        ev_miss,
  output logic        ev_parity,
  output logic        ev_drop
);

  typedef enum logic [1:0] {
    CLEAR_IDLE  = 2'd0,
    CLEAR_DRAIN = 2'd1,
    CLEAR_RUN   = 2'd2
  } clear_state_t;

  clear_state_t clear_state;
  logic         clear_table;
  logic [7:0]   clear_addr;
  logic         clear_run;
  logic         drained;

  logic         access_pending;
  logic         access_we;
  logic         access_table;
  logic         access_flags;
  logic         access_way;
  logic         access_counter;
  logic [7:0]   access_index;
  logic [3:0]   access_sram;
  logic [3:0]   access_lane;
  logic [33:0]  access_word;
  logic [1:0]   access_wait;
  logic         access_ready;
  logic         access_overdue;
  logic         access_grant;
  logic         table_grant;
  logic         null_grant;
  logic [3:0]   access_want;
  logic [3:0]   counter_grant;

  logic         reply_issue;
  logic         reply_data;
  logic [33:0]  table_word;
  logic [127:0] counter_word;
  logic [31:0]  counter_value;
  logic [31:0]  reply_value;

  logic         update_in;
  logic         update_enter;
  logic         update_lookup;

  logic [1:0]   table_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic [33:0]  table_wdata;
  logic [33:0]  table_rdata [2];

  logic         issue_live;
  logic         issue_drop;
  logic [23:0]  issue_spi;
  logic [3:0]   issue_bin;
  logic         compare_live;
  logic         compare_drop;
  logic [23:0]  compare_spi;
  logic [3:0]   compare_bin;
  logic [1:0]   way_match;
  logic [1:0]   way_parity_error;
  logic [1:0]   way_hit;
  logic         lookup_parity;

  logic         slot_hit;
  logic         slot_miss;
  logic         slot_parity;
  logic         slot_drop;
  logic [7:0]   slot_set;
  logic [3:0]   slot_sram;
  logic [3:0]   slot_lane;
  logic [3:0]   request;
  logic [3:0]   forward;
  logic [3:0]   collide;
  logic [3:0]   steal;
  logic [3:0]   update_accept;

  logic [3:0]   read_busy;
  logic         read_forward;
  logic [3:0]   read_lane;
  logic [3:0]   take_memory [4];
  logic [3:0]   take_forward [4];
  logic [3:0]   keep_memory [4];
  logic [3:0]   keep_forward [4];

  logic [3:0]   forward_valid;
  logic [7:0]   forward_addr [4];
  logic [127:0] forward_word [4];

  logic [3:0]   count_ce;
  logic [3:0]   count_we;
  logic [7:0]   count_addr [4];
  logic [127:0] count_wdata [4];
  logic [127:0] count_rdata [4];
  logic [31:0]  lane_value [4];
  logic [32:0]  lane_sum [4];
  logic [31:0]  incremented [4];

  // memories
  sram_256x34 u_table_way0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[0]),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata[0])
  );

  sram_256x34 u_table_way1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce[1]),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata[1])
  );

  sram_256x128 u_count0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (count_ce[0]),
    .we      (count_we[0]),
    .addr    (count_addr[0]),
    .wdata   (count_wdata[0]),
    .rdata   (count_rdata[0])
  );

  sram_256x128 u_count1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (count_ce[1]),
    .we      (count_we[1]),
    .addr    (count_addr[1]),
    .wdata   (count_wdata[1]),
    .rdata   (count_rdata[1])
  );

  sram_256x128 u_count2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (count_ce[2]),
    .we      (count_we[2]),
    .addr    (count_addr[2]),
    .wdata   (count_wdata[2]),
    .rdata   (count_rdata[2])
  );

  sram_256x128 u_count3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (count_ce[3]),
    .we      (count_we[3]),
    .addr    (count_addr[3]),
    .wdata   (count_wdata[3]),
    .rdata   (count_rdata[3])
  );

  // clear sequencer
  assign clear_run = clear_state == CLEAR_RUN;
  assign busy = clear_state != CLEAR_IDLE;
  assign drained = ~(issue_live | compare_live | slot_hit | (|read_busy));

  // a reset clears all six memories, the clear command only the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_RUN;
      clear_table <= 1'b1;
    end
    else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_start) begin
            clear_state <= CLEAR_DRAIN;
            clear_table <= 1'b0;
          end
        end
        CLEAR_DRAIN: begin
          if (drained) begin
            clear_state <= CLEAR_RUN;
          end
        end
        default: begin
          if (clear_addr == 8'd255) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  // clear address, counted only while the sequencer runs
  logic clear_load;
  logic clear_clk;

  assign clear_load = clear_run | !rst_n;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_load),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
    end
    else begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // software access
  assign access_ready = access_pending & (clear_state == CLEAR_IDLE);
  assign access_overdue = access_wait[1];
  assign null_grant = access_ready & ~access_table & ~access_counter;
  assign access_grant = table_grant | null_grant | (|counter_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_wait <= 2'd0;
    end
    else if (acc_req) begin
      access_pending <= 1'b1;
      access_wait <= 2'd0;
    end
    else if (access_grant) begin
      access_pending <= 1'b0;
    end
    else if (access_ready & ~access_overdue) begin
      access_wait <= access_wait + 2'd1;
    end
  end

  // the fields stay put until the reply, since the bus has one access outstanding
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (acc_req),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= acc_we;
    access_table <= acc_addr[12:10] == 3'b001;
    access_flags <= acc_addr[9];
    access_way <= acc_addr[8];
    access_counter <= acc_addr[12] & ~acc_we;
    access_index <= acc_addr[12] ? acc_addr[11:4] : acc_addr[7:0];
    access_sram <= 4'b0001 << acc_addr[3:2];
    access_lane <= 4'b0001 << acc_addr[1:0];
    if (acc_addr[9]) begin
      access_word <= 34'd0;
    end
    else begin
      access_word <= {~(^acc_wdata) ^ parity_invert, 1'b1, acc_wdata};
    end
  end

  // reply two cycles after the grant
  always_comb begin
    table_word = access_way ? table_rdata[1] : table_rdata[0];
    counter_word = '0;
    for (int m = 0; m < 4; m++) begin
      counter_word = counter_word | ({128{access_sram[m]}} & count_rdata[m]);
    end
    counter_value = '0;
    for (int j = 0; j < 4; j++) begin
      counter_value = counter_value | ({32{access_lane[j]}} & counter_word[32*j +: 32]);
    end
    if (access_we) begin
      reply_value = 32'd0;
    end
    else if (access_counter) begin
      reply_value = counter_value;
    end
    else if (access_table & access_flags) begin
      reply_value = {30'd0, table_word[33:32]};
    end
    else if (access_table) begin
      reply_value = table_word[31:0];
    end
    else begin
      reply_value = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_issue <= 1'b0;
      reply_data <= 1'b0;
      acc_ack <= 1'b0;
    end
    else begin
      reply_issue <= access_grant;
      reply_data <= reply_issue;
      acc_ack <= reply_data;
    end
  end

  // the reply word loads as a reply enters or leaves, so it holds zero between replies
  logic reply_load;
  logic reply_clk;

  assign reply_load = reply_data | acc_ack | !rst_n;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!rst_n) begin
      acc_rdata <= 32'd0;
    end
    else begin
      acc_rdata <= reply_data ? reply_value : 32'd0;
    end
  end

  // table slot
  assign update_in = upd_valid;
  assign update_enter = update_in & ~busy;
  assign table_grant = access_ready & access_table & (~update_enter | access_overdue);
  assign update_lookup = update_enter & ~table_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 2'b00;
      table_we <= 1'b0;
    end
    else if (clear_run & clear_table) begin
      table_ce <= 2'b11;
      table_we <= 1'b1;
    end
    else if (update_lookup) begin
      table_ce <= 2'b11;
      table_we <= 1'b0;
    end
    else if (table_grant) begin
      table_ce <= {access_way, ~access_way};
      table_we <= access_we;
    end
    else begin
      table_ce <= 2'b00;
      table_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_run & clear_table) begin
      table_addr <= clear_addr;
      table_wdata <= 34'd0;
    end
    else if (update_lookup) begin
      table_addr <= upd_spi[23:16] ^ upd_spi[15:8] ^ upd_spi[7:0];
    end
    else if (table_grant) begin
      table_addr <= access_index;
      table_wdata <= access_word;
    end
  end

  // lookup
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_match[w] = table_rdata[w][32] & (table_rdata[w][23:0] == compare_spi);
      way_parity_error[w] = ^table_rdata[w];
    end
  end

  assign way_hit = way_match & ~way_parity_error;
  assign lookup_parity = |(way_match & way_parity_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_live <= 1'b0;
      issue_drop <= 1'b0;
      compare_live <= 1'b0;
      compare_drop <= 1'b0;
      slot_hit <= 1'b0;
      slot_miss <= 1'b0;
      slot_parity <= 1'b0;
      slot_drop <= 1'b0;
    end
    else begin
      issue_live <= update_lookup;
      issue_drop <= update_in & ~update_lookup;
      compare_live <= issue_live;
      compare_drop <= issue_drop;
      slot_hit <= compare_live & ~lookup_parity & (|way_hit);
      slot_miss <= compare_live & ~lookup_parity & ~(|way_hit);
      slot_parity <= compare_live & lookup_parity;
      slot_drop <= compare_drop;
    end
  end

  // update stages, each read only behind its own live flag
  logic update_clk;
  logic compare_clk;
  logic slot_clk;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (issue_live),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (compare_live),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge update_clk) begin
    issue_spi <= upd_spi;
    issue_bin <= upd_bin;
  end

  always_ff @(posedge compare_clk) begin
    compare_spi <= issue_spi;
    compare_bin <= issue_bin;
  end

  always_ff @(posedge slot_clk) begin
    slot_set <= way_hit[0] ? table_rdata[0][31:24] : table_rdata[1][31:24];
    slot_sram <= 4'b0001 << compare_bin[3:2];
    slot_lane <= 4'b0001 << compare_bin[1:0];
  end

  // counter slot
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      forward[m] = forward_valid[m] & (forward_addr[m] == slot_set);
    end
  end

  // an update that meets the previous update's write on its memory is dropped, as is one whose
  // read slot an overdue software read takes
  assign request = {4{slot_hit}} & slot_sram;
  assign access_want = {4{access_ready & access_counter}} & access_sram;
  assign collide = request & read_busy;
  assign steal = request & ~read_busy & ~forward & access_want & {4{access_overdue}};
  assign update_accept = request & ~read_busy & ~steal;
  assign counter_grant = access_want & ~read_busy & (~request | forward | {4{access_overdue}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_miss <= 1'b0;
      ev_parity <= 1'b0;
      ev_drop <= 1'b0;
    end
    else begin
      ev_miss <= slot_miss;
      ev_parity <= slot_parity;
      ev_drop <= slot_drop | (|collide) | (|steal);
    end
  end

  // an accepted update reads in the next cycle and writes in the one after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 4'd0;
      forward_valid <= 4'd0;
      count_ce <= 4'd0;
      count_we <= 4'd0;
    end
    else begin
      read_busy <= update_accept;
      forward_valid <= clear_run ? 4'd0 : forward_valid | update_accept;
      count_ce <= read_busy | {4{clear_run}} | (update_accept & ~forward) | counter_grant;
      count_we <= read_busy | {4{clear_run}};
    end
  end

  always_ff @(posedge clk) begin
    read_forward <= |(update_accept & forward);
    read_lane <= slot_lane;
  end

  // write controls per memory and lane keep each select's fan-out to one lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        take_memory[m] <= 4'd0;
        take_forward[m] <= 4'd0;
        keep_memory[m] <= 4'd0;
        keep_forward[m] <= 4'd0;
      end
    end
    else begin
      for (int m = 0; m < 4; m++) begin
        take_memory[m] <= {4{read_busy[m] & ~read_forward}} & read_lane;
        take_forward[m] <= {4{read_busy[m] & read_forward}} & read_lane;
        keep_memory[m] <= {4{read_busy[m] & ~read_forward}} & ~read_lane;
        if (read_busy[m]) begin
          keep_forward[m] <= {4{read_forward}} & ~read_lane;
        end
        else begin
          keep_forward[m] <= {4{~clear_run}};
        end
      end
    end
  end

  // the write of an update goes to the word the forwarding register names
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (update_accept[m]) begin
        forward_addr[m] <= slot_set;
      end
      if (read_busy[m]) begin
        count_addr[m] <= forward_addr[m];
      end
      else if (clear_run) begin
        count_addr[m] <= clear_addr;
      end
      else if (update_accept[m] & ~forward[m]) begin
        count_addr[m] <= slot_set;
      end
      else if (counter_grant[m]) begin
        count_addr[m] <= access_index;
      end
    end
  end

  // Outside write cycles the data pins carry the forwarding word itself, so that register
  // takes the clock only when its memory writes.
  logic [3:0] forward_clk;

  for (genvar m = 0; m < 4; m++) begin : g_forward
    clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (count_we[m]),
      .test_enable (scan_en),
      .gated_clk   (forward_clk[m])
    );

    logic [127:0] word;

    always_ff @(posedge forward_clk[m]) begin
      word <= count_wdata[m];
    end

    assign forward_word[m] = word;
  end

  // read, increment, write back
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_value[m] = '0;
      for (int j = 0; j < 4; j++) begin
        lane_value[m] = lane_value[m] | ({32{take_memory[m][j]}} & count_rdata[m][32*j +: 32]);
        lane_value[m] = lane_value[m] | ({32{take_forward[m][j]}} & forward_word[m][32*j +: 32]);
      end
      lane_sum[m] = {1'b0, lane_value[m]} + 33'd1;
      incremented[m] = lane_sum[m][31:0] | {32{lane_sum[m][32]}};
      for (int j = 0; j < 4; j++) begin
        count_wdata[m][32*j +: 32] = {32{take_memory[m][j] | take_forward[m][j]}} & incremented[m];
        count_wdata[m][32*j +: 32] = count_wdata[m][32*j +: 32] | ({32{keep_memory[m][j]}} & count_rdata[m][32*j +: 32]);
        count_wdata[m][32*j +: 32] = count_wdata[m][32*j +: 32] | ({32{keep_forward[m][j]}} & forward_word[m][32*j +: 32]);
      end
    end
  end

endmodule
