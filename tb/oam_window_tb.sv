module oam_window_tb #(
  parameter int WINDOW = 160
);
  import oam_ref_pkg::*;
  import oam_traffic_pkg::*;

  localparam int START_LAST = 22 + 4 * ((WINDOW - 23) / 4);
  localparam longint RUN_CYCLES = 40000;

  logic clk = 0;
  always #(0.5ns) clk = ~clk;

  logic rst_n = 0;
  logic in_valid = 0;
  logic in_sop = 0;
  logic in_eop = 0;
  logic [5:0] in_empty = 0;
  logic [511:0] in_data = 0;
  logic [63:0] in_meta = 0;
  wire out_valid;
  wire out_sop;
  wire out_eop;
  wire [5:0] out_empty;
  wire out_err;
  wire [511:0] out_data;
  wire [63:0] out_meta;
  logic [31:0] time_sec = 0;
  logic [29:0] time_ns = 0;
  logic bus_req = 0;
  logic bus_we = 0;
  logic [12:0] bus_addr = 0;
  logic [31:0] bus_wdata = 0;
  wire bus_ack;
  wire [31:0] bus_rdata;
  wire [7:0] scan_out;

  oam_pipe #(
    .PARSE_WINDOW_BYTES(WINDOW)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_sop   (in_sop),
    .in_eop   (in_eop),
    .in_empty (in_empty),
    .in_data  (in_data),
    .in_meta  (in_meta),
    .out_valid(out_valid),
    .out_sop  (out_sop),
    .out_eop  (out_eop),
    .out_empty(out_empty),
    .out_err  (out_err),
    .out_data (out_data),
    .out_meta (out_meta),
    .time_sec (time_sec),
    .time_ns  (time_ns),
    .bus_req  (bus_req),
    .bus_we   (bus_we),
    .bus_addr (bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack  (bus_ack),
    .bus_rdata(bus_rdata),
    .scan_en  (1'b0),
    .scan_in  (8'h00),
    .scan_out (scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  bit running = 0;
  tod_model tod;
  traffic_source tx;
  pipe_model model[4];
  beat_t observed[longint];
  longint sop_in[bit [63:0]];
  int latency_wrong = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s (cycle %0d)", message, cycle);
  endfunction

  // The time ports show in cycle n the count of cycle n-3, so a record carries the count of
  // its sop cycle.
  function automatic void drive_time();
    tod_t now;
    if (cycle < 3)
      return;
    now = tod.at(cycle - 3);
    time_sec = now.sec[31:0];
    time_ns = now.ns;
  endfunction

  function automatic void sample();
    beat_t s;
    s.valid = out_valid;
    s.sop = out_sop;
    s.eop = out_eop;
    s.err = out_err;
    s.empty = out_empty;
    s.data = out_data;
    s.meta = out_meta;
    if ($isunknown({out_valid, out_sop, out_eop, out_err, out_empty, out_data, out_meta}))
      fail("unknown value on the packet outputs");
    else if (!s.valid && (s.sop || s.eop || s.err || s.empty != 0 || s.data != 0 || s.meta != 0))
      fail("outputs not zero while out_valid is low");
    if (s.valid && s.sop && sop_in.exists(s.meta)) begin
      if (cycle - sop_in[s.meta] != model[0].latency) begin
        if (latency_wrong < 4)
          fail($sformatf("sop latency %0d cycles, specified %0d at a %0d-byte window", cycle - sop_in[s.meta],
                         model[0].latency, WINDOW));
        latency_wrong++;
      end
      sop_in.delete(s.meta);
    end
    observed[cycle] = s;
  endfunction

  function automatic void drive();
    beat_t b;
    packet pk;
    pk = null;
    b = '0;
    if (tx.plan[0].size() != 0) begin
      b = tx.plan[0].pop_front();
      pk = tx.plan_packet[0].pop_front();
    end
    in_valid = b.valid;
    in_sop = b.sop;
    in_eop = b.eop;
    in_empty = b.empty;
    in_data = b.data;
    in_meta = b.meta;
    if (b.valid && b.sop)
      sop_in[b.meta] = cycle;
    model[0].accept(cycle, b, pk);
  endfunction

  function automatic void compare_ready();
    longint limit;
    longint done[$];
    limit = model[0].horizon(cycle);
    foreach (observed[c])
      if (c < limit) begin
        expect_t e;
        beat_t s;
        bit [511:0] mask;
        s = observed[c];
        if (model[0].expected.exists(c)) begin
          e = model[0].expected[c];
          model[0].expected.delete(c);
        end else
          e = '{default: 0};
        mask = '1;
        for (int n = 0; n < 64; n++)
          if (e.data_ignore[n])
            mask[511 - 8 * n -: 8] = 8'h00;
        if (s.valid != e.beat.valid || s.sop != e.beat.sop || s.eop != e.beat.eop || s.err != e.beat.err ||
            (e.beat.valid && (s.empty != e.beat.empty || s.meta != e.beat.meta || (s.data & mask) != (e.beat.data & mask)))) begin
          string detail;
          detail = $sformatf("output cycle %0d differs: expected v%0d s%0d e%0d err%0d empty %0d, seen v%0d s%0d e%0d err%0d empty %0d",
                             c, e.beat.valid, e.beat.sop, e.beat.eop, e.beat.err, e.beat.empty, s.valid, s.sop, s.eop,
                             s.err, s.empty);
          for (int n = 0; n < 64; n++)
            if (!e.data_ignore[n] && byte_of(s.data, n) != byte_of(e.beat.data, n)) begin
              detail = {detail, $sformatf("; first byte %0d of the beat: expected %h, seen %h", n, byte_of(e.beat.data, n),
                                          byte_of(s.data, n))};
              break;
            end
          fail(detail);
        end
        done.push_back(c);
      end
    foreach (done[i])
      observed.delete(done[i]);
  endfunction

  always @(posedge clk) begin
    #(0.1ns);
    cycle = cycle + 1;
    tx.cycle = cycle;
    drive_time();
    if (running) begin
      sample();
      drive();
      compare_ready();
    end
  end

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
    #(0.2ns);
  endtask

  task automatic bus_access(bit we, int address, bit [31:0] wdata, output bit [31:0] value);
    int waited;
    @(posedge clk);
    #(0.2ns);
    bus_req = 1;
    bus_we = we;
    bus_addr = 13'(address);
    bus_wdata = wdata;
    @(posedge clk);
    #(0.2ns);
    bus_req = 0;
    waited = 0;
    while (bus_ack !== 1'b1 && waited < 400) begin
      @(posedge clk);
      #(0.2ns);
      waited++;
    end
    if (bus_ack !== 1'b1)
      fail($sformatf("no bus acknowledge for address %h", address));
    value = bus_rdata;
  endtask

  task automatic bus_write(int address, bit [31:0] value);
    bit [31:0] rdata;
    bus_access(1, address, value, rdata);
    model[0].write_register(address, value);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((tx.plan[0].size() != 0 || !model[0].idle()) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    cycles(model[0].latency + 40);
  endtask

  // TLVs of at most 124 value bytes from byte 22 up to start
  function automatic void lead_to(option_plan o, int start);
    int left;
    o.lead.delete();
    left = start - 22;
    while (left > 0) begin
      int value;
      value = left - 4 > 124 ? 124 : left - 4;
      o.lead.push_back(value);
      left -= 4 + value;
    end
  endfunction

  function automatic packet placed(int start, int length, int record_bytes, bit wide);
    option_plan o;
    packet pk;
    o = tx.plan_for(0, length, record_bytes);
    o.trace_type = tx.trace_type_for(record_bytes, wide);
    lead_to(o, start);
    o.ttl = 6'($urandom);
    o.remaining = record_bytes == 32 ? 127 : 8 + $urandom_range(100);
    pk = tx.build(o, 0);
    pk.meta = {tx.ingress_for(tx.random_delay(), tx.plan[0].size()), 24'($urandom), 8'($urandom)};
    return pk;
  endfunction

  initial begin
    bit [31:0] value;
    tod = new();
    for (int p = 0; p < 4; p++)
      model[p] = new(p, tod, WINDOW);
    tx = new(model, tod);

    // +latency=N compares at another latency, so that data faults show apart from a latency fault
    if ($value$plusargs("latency=%d", model[0].latency))
      $display("comparing at a latency of %0d cycles", model[0].latency);
    tod.anchor({48'd1234, 30'd999_000_000, 32'd0}, 0, 0);
    fork
      begin
        #(RUN_CYCLES * 1ns);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("window %0d bytes: last start %0d, %0d beats collected, latency %0d cycles", WINDOW, START_LAST,
             window_beats(WINDOW), model[0].latency);

    cycles(10);
    rst_n = 1;
    cycles(300);
    model[0].reset(cycle + 1);
    running = 1;
    bus_write(REG_NODE_ID, $urandom);
    bus_write(REG_NODE_ID_WIDE_HI, $urandom);
    bus_write(REG_NODE_ID_WIDE_LO, $urandom);
    bus_write(REG_IF_ID, $urandom);

    // every start up to and past the last one: all supported bits in a long packet with the
    // idle cycle, and the option header cut by the end of the packet
    for (int start = 22; start <= START_LAST + 8; start += 4) begin
      tx.offer(0, placed(start, 256, 32, 1));
      tx.offer(0, placed(start, start + 4 + $urandom_range(7), 8, 0));
      tx.offer(0, placed(start, start + 12 + $urandom_range(200), 4 * $urandom_range(8, 1), $urandom_range(1)),
               $urandom_range(1));
    end
    drain();

    // the last start: a record at the end of the window, a packet that ends in its option
    // header, and gaps after each of the first beats
    tx.offer(0, placed(START_LAST, START_LAST + 11, 8, 0));
    tx.offer(0, placed(START_LAST, START_LAST + 12, 32, 1));
    for (int gap_after = 1; gap_after <= 5; gap_after++)
      tx.send_with_gap(0, placed(START_LAST, 400, 32, 1), gap_after, 1);
    for (int gap_after = 1; gap_after <= 5; gap_after++)
      tx.send_with_gap(0, placed(START_LAST - 40, 400, 16, 0), gap_after, 1);
    drain();

    tx.random_mix(0, 60);
    drain();

    for (int address = REG_PKT_IN; address <= REG_FRAME_ERR; address++) begin
      bus_access(0, address, 0, value);
      if (value != model[0].counter[address])
        fail($sformatf("counter %h reads %0d, expected %0d", address, value, model[0].counter[address]));
    end
    if (model[0].expected.size() != 0)
      fail($sformatf("%0d expected beats never seen", model[0].expected.size()));
    $display("window %0d: %0d packets in, %0d stamped, %0d malformed, %0d cycles, %0d errors", WINDOW,
             model[0].counter[REG_PKT_IN], model[0].counter[REG_PKT_TRACED], model[0].counter[REG_MALFORMED], cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
