module oam_stamper_tb;
  import oam_ref_pkg::*;
  import oam_traffic_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // minimum length of each reset, 16 reg_clk cycles, which is also 70 core cycles
  localparam realtime RESET_MIN_NS = 64.0;

  // core_clk edges counted from a reset event
  localparam int PIPE_ENTRY_EDGE = 4;
  localparam int PIPE_RELEASE_EDGE = 13;
  localparam int SPINE_RELEASE_EDGE = 12;

  // clocks
  logic ref_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  bit ref_running = 1;

  always #(3.2ns) if (ref_running) ref_clk = ~ref_clk;
  always #(2ns) reg_clk = ~reg_clk;
  always #(5ns) scan_clk = ~scan_clk;

  // ports
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = 0;
  wire [35:0] scan_out;
  wire core_clk_out;
  logic [3:0] in_valid = 0;
  logic [3:0] in_sop = 0;
  logic [3:0] in_eop = 0;
  logic [3:0][5:0] in_empty = 0;
  logic [3:0][511:0] in_data = 0;
  logic [3:0][63:0] in_meta = 0;
  wire [3:0] out_valid;
  wire [3:0] out_sop;
  wire [3:0] out_eop;
  wire [3:0] out_err;
  wire [3:0][5:0] out_empty;
  wire [3:0][511:0] out_data;
  wire [3:0][63:0] out_meta;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  oam_stamper dut (
    .ref_clk(ref_clk),
    .core_rst_n(core_rst_n),
    .core_clk_out(core_clk_out),
    .in0_valid(in_valid[0]),
    .in0_sop(in_sop[0]),
    .in0_eop(in_eop[0]),
    .in0_empty(in_empty[0]),
    .in0_data(in_data[0]),
    .in0_meta(in_meta[0]),
    .in1_valid(in_valid[1]),
    .in1_sop(in_sop[1]),
    .in1_eop(in_eop[1]),
    .in1_empty(in_empty[1]),
    .in1_data(in_data[1]),
    .in1_meta(in_meta[1]),
    .in2_valid(in_valid[2]),
    .in2_sop(in_sop[2]),
    .in2_eop(in_eop[2]),
    .in2_empty(in_empty[2]),
    .in2_data(in_data[2]),
    .in2_meta(in_meta[2]),
    .in3_valid(in_valid[3]),
    .in3_sop(in_sop[3]),
    .in3_eop(in_eop[3]),
    .in3_empty(in_empty[3]),
    .in3_data(in_data[3]),
    .in3_meta(in_meta[3]),
    .out0_valid(out_valid[0]),
    .out0_sop(out_sop[0]),
    .out0_eop(out_eop[0]),
    .out0_err(out_err[0]),
    .out0_empty(out_empty[0]),
    .out0_data(out_data[0]),
    .out0_meta(out_meta[0]),
    .out1_valid(out_valid[1]),
    .out1_sop(out_sop[1]),
    .out1_eop(out_eop[1]),
    .out1_err(out_err[1]),
    .out1_empty(out_empty[1]),
    .out1_data(out_data[1]),
    .out1_meta(out_meta[1]),
    .out2_valid(out_valid[2]),
    .out2_sop(out_sop[2]),
    .out2_eop(out_eop[2]),
    .out2_err(out_err[2]),
    .out2_empty(out_empty[2]),
    .out2_data(out_data[2]),
    .out2_meta(out_meta[2]),
    .out3_valid(out_valid[3]),
    .out3_sop(out_sop[3]),
    .out3_eop(out_eop[3]),
    .out3_err(out_err[3]),
    .out3_empty(out_empty[3]),
    .out3_data(out_data[3]),
    .out3_meta(out_meta[3]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  tod_model tod;
  traffic_source tx;
  pipe_model model[4];
  longint check_from[4] = '{NEVER, NEVER, NEVER, NEVER};
  longint down_until[4] = '{-1, -1, -1, -1};
  longint down_edge = NEVER;
  int entry_beats[4] = '{0, 0, 0, 0};
  longint quiet_from = NEVER;
  longint edges = 0;
  bit settled = 0;
  bit clock_stopped = 1;
  int resume_margin = 70;
  bit core_ok = 0;
  bit tail_mode[4] = '{0, 0, 0, 0};

  // spine registers as software sees them
  bit [31:0] pll_ctrl_model = PLL_CTRL_RESET;
  bit rejected_model = 0;
  bit [31:0] set_sec_lo_model = 0;
  bit [15:0] set_sec_hi_model = 0;
  bit [29:0] set_ns_model = 0;
  bit [31:0] set_frac_model = 0;
  bit [31:0] adj_ns_model = 0;

  // figures
  bit measure_beats = 0;
  bit measure_traced = 0;
  longint beats_window_first = NEVER;
  longint beats_window_last = NEVER;
  longint traced_window_first = NEVER;
  longint traced_window_last = NEVER;
  longint beats_seen[4] = '{0, 0, 0, 0};
  longint traced_seen[4] = '{0, 0, 0, 0};
  longint sop_cycle_of[4][bit [63:0]];
  longint latency_max = -1;
  longint latency_min = NEVER;

  // register traffic bookkeeping
  bit reg_abort = 0;
  bit reg_checking = 0;
  longint access_req_cycle = 0;
  longint access_first_edge = 0;
  longint access_ack_cycle = 0;
  realtime access_ack_time = 0;
  realtime lock_not_before = 0;
  int table_written[4][$];
  int steal_budget[4] = '{0, 0, 0, 0};

  typedef struct {
    int pipe;
    int address;
    longint first_cycle;
    longint last_cycle;
    bit [31:0] value;
  } traffic_read_t;
  traffic_read_t traffic_reads[$];

  typedef struct {
    longint cycle;
    beat_t beat;
    bit unknown;
  } seen_t;
  seen_t observed[4][$];

  // alternative outcomes of the packet now leaving each pipe: bit 0 the expected one, bit 1
  // the alternative, narrowed beat by beat
  int open_group[4] = '{0, 0, 0, 0};
  bit [1:0] viable[4];

  function automatic void fail(string message);
    errors++;
    $error("%s (cycle %0d, %0t)", message, cycle, $time);
  endfunction

  // edges counts at the edge itself, so that a reset event knows which edge comes next
  always @(posedge core_clk_out)
    edges = edges + 1;

  // packet pins, sampled and driven once per core cycle
  always @(posedge core_clk_out) begin
    #(0.1ns);
    cycle = cycle + 1;
    tx.cycle = cycle;
    if (clock_stopped) begin
      clock_stopped = 0;
      $display("core clock running from cycle %0d at %0t", cycle, $time);
      // the restarted clock moves the pipes' old state for three edges
      core_up(resume_margin, cycle - 1);
      quiet_from = cycle + PIPE_ENTRY_EDGE - 1;
    end
    for (int p = 0; p < 4; p++)
      sample(p);
    for (int p = 0; p < 4; p++)
      drive(p);
    for (int p = 0; p < 4; p++)
      compare_ready(p);
  end

  function automatic void sample(int p);
    seen_t s;
    s.cycle = cycle;
    s.beat.valid = out_valid[p];
    s.beat.sop = out_sop[p];
    s.beat.eop = out_eop[p];
    s.beat.err = out_err[p];
    s.beat.empty = out_empty[p];
    s.beat.data = out_data[p];
    s.beat.meta = out_meta[p];
    s.unknown = $isunknown({out_valid[p], out_sop[p], out_eop[p], out_err[p], out_empty[p], out_data[p], out_meta[p]});
    if (!settled)
      return;
    if (s.unknown && cycle >= check_from[p])
      fail($sformatf("pipe %0d: unknown value on the packet outputs", p));
    if (!s.unknown && !s.beat.valid && (s.beat.sop || s.beat.eop || s.beat.err || s.beat.empty != 0 || s.beat.data != 0 ||
                                        s.beat.meta != 0))
      fail($sformatf("pipe %0d: outputs not zero while out_valid is low: sop %0d eop %0d err %0d empty %0d meta %h data %h", p,
                     s.beat.sop, s.beat.eop, s.beat.err, s.beat.empty, s.beat.meta, s.beat.data));
    if (cycle >= check_from[p] || cycle <= down_until[p])
      observed[p].push_back(s);
    else if (cycle >= quiet_from && s.beat.valid)
      fail($sformatf("pipe %0d: out_valid high while the pipe should be in reset", p));
  endfunction

  function automatic void drive(int p);
    beat_t b;
    packet pk;
    pk = null;
    if (tx.plan[p].size() != 0) begin
      b = tx.plan[p].pop_front();
      pk = tx.plan_packet[p].pop_front();
    end else begin
      b = '0;
      b.valid = tail_mode[p];
    end
    if (!b.valid || (tail_mode[p] && pk == null && !b.sop)) begin
      b.data = {16{$urandom}};
      b.meta = {$urandom, $urandom};
    end
    in_valid[p] = b.valid;
    in_sop[p] = b.sop;
    in_eop[p] = b.eop;
    in_empty[p] = b.empty;
    in_data[p] = b.data;
    in_meta[p] = b.meta;
    if (b.valid && b.sop)
      sop_cycle_of[p][b.meta] = cycle;
    model[p].accept(cycle, b, pk);
  endfunction

  function automatic void compare_ready(int p);
    longint limit;
    limit = model[p].ignore_inputs ? down_until[p] + 1 : model[p].horizon(cycle);
    while (observed[p].size() != 0 && observed[p][0].cycle < limit) begin
      compare(p, observed[p][0]);
      void'(observed[p].pop_front());
    end
  endfunction

  // the first field in which a beat differs from its expectation, with the first data byte
  function automatic string difference(int p, seen_t s, expect_t e, output string detail);
    beat_t want;
    bit [511:0] mask;
    string field;
    want = e.beat;
    mask = '1;
    if (e.data_ignore != 0)
      for (int n = 0; n < 64; n++)
        if (e.data_ignore[n])
          mask[511 - 8 * n -: 8] = 8'h00;
    field = "";
    if (s.beat.valid !== want.valid)
      field = "valid";
    else if (s.beat.sop !== want.sop)
      field = "sop";
    else if (s.beat.eop !== want.eop)
      field = "eop";
    else if (s.beat.err !== want.err)
      field = "err";
    else if (want.valid && s.beat.empty !== want.empty)
      field = "empty";
    else if (want.valid && s.beat.meta !== want.meta)
      field = "meta";
    else if (want.valid && (s.beat.data & mask) !== (want.data & mask))
      field = "data";
    detail = "";
    if (field != "") begin
      detail = $sformatf("pipe %0d output cycle %0d: %s differs; expected v%0d s%0d e%0d err%0d empty %0d meta %h, seen v%0d s%0d e%0d err%0d empty %0d meta %h",
                         p, s.cycle, field, want.valid, want.sop, want.eop, want.err, want.empty, want.meta,
                         s.beat.valid, s.beat.sop, s.beat.eop, s.beat.err, s.beat.empty, s.beat.meta);
      if (field == "data")
        for (int n = 0; n < 64; n++)
          if (!e.data_ignore[n] && byte_of(s.beat.data, n) !== byte_of(want.data, n)) begin
            detail = {detail, $sformatf("; first byte %0d of the beat: expected %h, seen %h", n, byte_of(want.data, n),
                                        byte_of(s.beat.data, n))};
            break;
          end
    end
    return field;
  endfunction

  function automatic void compare(int p, seen_t s);
    expect_t e;
    string field;
    string detail;
    if (model[p].expected.exists(s.cycle)) begin
      e = model[p].expected[s.cycle];
      model[p].expected.delete(s.cycle);
    end else begin
      e = '{default: 0};
      e.probe = -1;
    end
    field = difference(p, s, e, detail);

    // a packet that met a configuration write matches one of its two outcomes in every beat
    if (model[p].alternative.exists(s.cycle)) begin
      expect_t other;
      string other_field;
      string other_detail;
      int group;
      other = model[p].alternative[s.cycle];
      group = model[p].alternative_group[s.cycle];
      model[p].alternative.delete(s.cycle);
      model[p].alternative_group.delete(s.cycle);
      if (group != open_group[p]) begin
        open_group[p] = group;
        viable[p] = 2'b11;
      end
      other_field = difference(p, s, other, other_detail);
      viable[p] &= {other_field == "", field == ""};
      if (viable[p] == 2'b10) begin
        e = other;
        field = "";
      end else if (viable[p] == 2'b01)
        field = "";
      else if (viable[p] == 2'b00) begin
        if (field == "") begin
          field = other_field;
          detail = {other_detail, " (the packet's earlier beats took the other value of a configuration write)"};
        end else if (other_field == "")
          detail = {detail, " (the packet's earlier beats took the value of the expectation; the other value of a configuration write would match this beat)"};
        else
          detail = {detail, "; under the other value of a configuration write: ", other_detail};
        viable[p] = 2'b11;
      end else
        field = "";
    end
    if (field != "")
      fail(detail);
    if (s.beat.valid && field == "" && s.cycle > down_edge && s.cycle <= down_until[p])
      entry_beats[p]++;
    if (e.probe >= 0)
      if (!model[p].resolve_probe(e.probe, s.beat.data))
        fail($sformatf("pipe %0d output cycle %0d: record time fields agree with no cycle of the time of day", p, s.cycle));

    if (s.beat.valid && measure_beats && s.cycle >= beats_window_first + LATENCY && s.cycle < beats_window_last + LATENCY)
      beats_seen[p]++;
    if (s.beat.valid && s.beat.sop && e.traced && field == "" && measure_traced &&
        s.cycle >= traced_window_first + LATENCY && s.cycle < traced_window_last + LATENCY)
      traced_seen[p]++;
    if (s.beat.valid && s.beat.sop && sop_cycle_of[p].exists(s.beat.meta)) begin
      longint latency;
      latency = s.cycle - sop_cycle_of[p][s.beat.meta];
      sop_cycle_of[p].delete(s.beat.meta);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
  endfunction

  // core domain down and up
  // Called in the cycle of the event. A stopped clock moves nothing more, and otherwise the
  // pipes move their traffic for three more cycles and are quiet from the fourth edge.
  function automatic void core_down();
    longint last_output;
    core_ok = 0;
    down_edge = edges;
    last_output = clock_stopped ? cycle : edges + PIPE_ENTRY_EDGE - 1;
    quiet_from = clock_stopped ? NEVER : edges + PIPE_ENTRY_EDGE;
    for (int p = 0; p < 4; p++) begin
      down_until[p] = model[p].stop(cycle, last_output);
      while (observed[p].size() != 0 && observed[p][$].cycle > down_until[p])
        void'(observed[p].pop_back());
      entry_beats[p] = 0;
      check_from[p] = NEVER;
      sop_cycle_of[p].delete();
      steal_budget[p] = 0;
    end
    tod.reset();
    set_sec_lo_model = 0;
    set_sec_hi_model = 0;
    set_ns_model = 0;
    set_frac_model = 0;
    adj_ns_model = 0;
  endfunction

  // release_edge is the last core edge before the release event
  function automatic void core_up(int margin, longint release_edge);
    quiet_from = NEVER;
    for (int p = 0; p < 4; p++) begin
      model[p].reset(release_edge + PIPE_RELEASE_EDGE);
      check_from[p] = cycle + margin;
      table_written[p].delete();
    end
    tod.reset();
  endfunction

  // register port
  wire reg_side_clk = scan_mode ? scan_clk : reg_clk;
  longint reg_edges = 0;
  longint release_edge = 0;
  longint release_reg_edge = 0;

  always @(posedge reg_side_clk)
    reg_edges = reg_edges + 1;

  task automatic reg_edge();
    @(posedge reg_side_clk);
    #(0.2ns);
  endtask

  bit reg_req_before = 0;
  bit reg_ack_before = 0;
  int reg_reset_edges = 0;

  always @(posedge reg_side_clk) begin
    #(0.3ns);
    if (reg_checking) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      else if (reg_ack && !reg_rst_n && reg_reset_edges > 1)
        fail("reg_ack while reg_rst_n is asserted");
      else if (reg_ack && reg_ack_before)
        fail("reg_ack longer than one cycle");
      else if (reg_ack && !reg_req_before && reg_rst_n)
        fail("reg_ack without a request");
      else if (!reg_ack && reg_rdata !== 0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    reg_req_before = reg_req;
    reg_ack_before = reg_ack === 1'b1;
  end

  // one requester process serves every access, so the port protocol exists once
  typedef struct {
    bit we;
    bit [15:0] address;
    bit [31:0] wdata;
    bit chain;
    bit aligned;
  } reg_request_t;
  reg_request_t reg_requests[$];
  int reg_issued = 0;
  int reg_done = 0;
  bit [31:0] reg_results[int];
  bit reg_acks[int];

  task automatic reg_access(input bit we, input bit [15:0] address, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit acked, input bit chain = 0, input bit aligned = 0);
    int ticket;
    reg_requests.push_back('{we, address, wdata, chain, aligned});
    reg_issued++;
    ticket = reg_issued;
    wait (reg_done >= ticket);
    rdata = reg_results[ticket];
    acked = reg_acks[ticket];
    reg_results.delete(ticket);
    reg_acks.delete(ticket);
  endtask

  initial begin
    forever begin
      reg_request_t request;
      bit [31:0] rdata;
      bit acked;
      int waited;
      wait (reg_issued > reg_done);
      request = reg_requests.pop_front();
      if (!request.aligned)
        reg_edge();
      acked = 0;
      rdata = 0;
      if (!reg_abort) begin
        reg_req = 1;
        reg_we = request.we;
        reg_addr = request.address;
        reg_wdata = request.we ? request.wdata : $urandom;
        access_req_cycle = cycle;
        waited = 0;
        while (!acked && !reg_abort && waited < 4000) begin
          reg_edge();
          waited++;
          if (waited == 1)
            access_first_edge = reg_edges;
          if (reg_ack === 1'b1 && !reg_abort) begin
            acked = 1;
            rdata = reg_rdata;
            access_ack_time = $realtime;
          end
        end
        access_ack_cycle = cycle;
        if (!acked && !reg_abort)
          fail($sformatf("no acknowledge for %s of address %h", request.we ? "a write" : "a read", request.address));
        if (!request.chain || !acked)
          reg_req = 0;
      end
      reg_results[reg_done + 1] = rdata;
      reg_acks[reg_done + 1] = acked;
      reg_done++;
      // A held request asks for another access, so it stays up only if the caller has queued
      // the next one at once.
      if (reg_req) begin
        #(0.05ns);
        if (reg_issued == reg_done)
          reg_req = 0;
      end
    end
  end

  function automatic bit [15:0] pipe_address(int p, int address);
    return {3'(p + 1), 13'(address)};
  endfunction

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit acked;
    reg_access(1, address, value, rdata, acked);
    if (acked && rdata !== 0)
      fail($sformatf("write to %h returned data %h", address, rdata));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value, input bit chain = 0);
    bit acked;
    reg_access(0, address, 0, value, acked, chain);
  endtask

  task automatic check_read(bit [15:0] address, bit [31:0] want, string what, bit chain = 0);
    bit [31:0] value;
    reg_read(address, value, chain);
    if (value !== want)
      fail($sformatf("%s: read %h at %h, expected %h", what, value, address, want));
  endtask

  task automatic pipe_write(int p, int address, bit [31:0] value);
    bit configuration;
    configuration = address >= REG_CTRL && address <= REG_MATCH;
    if (address == REG_CTRL)
      model[p].hold_bins();
    if (configuration)
      model[p].config_requested(address, value, cycle);
    reg_write(pipe_address(p, address), value);
    model[p].write_register(address, value);
    if (configuration)
      model[p].config_acknowledged(access_ack_cycle);
    if (address == REG_CTRL)
      model[p].ctrl_written(access_req_cycle, access_ack_cycle);
    if (address >= REG_TABLE && address < REG_TABLE + 'h200)
      table_written[p].push_back(address);
  endtask

  task automatic pipe_check(int p, int address, bit chain = 0);
    bit [31:0] want;
    void'(model[p].read_register(address, want));
    check_read(pipe_address(p, address), want, $sformatf("pipe %0d register %h", p, address), chain);
  endtask

  task automatic spine_write(int address, bit [31:0] value);
    reg_write({3'd0, 13'(address)}, value);
    case (address)
      REG_PLL_CTRL: pll_ctrl_model = value & 32'hF1;
      REG_STATUS: if (value[8]) rejected_model = 0;
      REG_INC_NS: tod.inc_ns = value[7:0];
      REG_INC_FRAC: tod.inc_frac = value;
      REG_SET_SEC_LO: set_sec_lo_model = value;
      REG_SET_SEC_HI: set_sec_hi_model = value[15:0];
      REG_SET_NS: set_ns_model = value[29:0];
      REG_SET_FRAC: set_frac_model = value;
      REG_ADJ_NS: adj_ns_model = value;
      default: ;
    endcase
  endtask

  function automatic bit [31:0] spine_value(int address);
    case (address)
      REG_PLL_CTRL: return pll_ctrl_model;
      REG_INC_NS: return 32'(tod.inc_ns);
      REG_INC_FRAC: return tod.inc_frac;
      REG_SET_SEC_LO: return set_sec_lo_model;
      REG_SET_SEC_HI: return 32'(set_sec_hi_model);
      REG_SET_NS: return 32'(set_ns_model);
      REG_SET_FRAC: return set_frac_model;
      REG_ADJ_NS: return adj_ns_model;
      default: return 0;
    endcase
  endfunction

  task automatic spine_check(int address);
    check_read({3'd0, 13'(address)}, spine_value(address), $sformatf("spine register %h", address));
  endtask

  task automatic status_check(bit [31:0] want, string what);
    check_read({3'd0, 13'(REG_STATUS)}, want, what);
  endtask

  // a pipe access that software knows will be refused
  task automatic rejected_access(int p, int address, string what);
    bit [31:0] value;
    reg_read(pipe_address(p, address), value);
    if (value !== 0)
      fail($sformatf("%s: refused read returned %h", what, value));
    rejected_model = 1;
  endtask

  // waiting
  realtime reset_fell = 0;

  task automatic hold_reset();
    if (reset_fell + RESET_MIN_NS * 1ns > $realtime)
      #(reset_fell + RESET_MIN_NS * 1ns - $realtime);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk_out);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (waited < 200000) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (tx.plan[p].size() != 0 || !model[p].idle())
          busy = 1;
      if (!busy)
        break;
      @(posedge core_clk_out);
      waited++;
    end
    core_cycles(LATENCY + 40);
  endtask

  // power-on bring-up
  task automatic power_on();
    bit [31:0] value;
    bit acked;
    reg_rst_n = 0;
    core_rst_n = 0;
    pll_reset_started();
    repeat (16)
      reg_edge();
    reg_rst_n = 1;
    core_rst_n = 1;
    reg_checking = 1;
    reg_access(0, pipe_address(1, REG_CTRL), 0, value, acked, 0, 1);
    if (!acked)
      fail("no acknowledge in the first cycle after power-on reset");
    else if (value !== 0 && access_ack_time < lock_not_before)
      fail($sformatf("pipe access before the PLL can lock returned %h", value));
    rejected_model = value === 0;
    locking_status_check("status while the PLL locks after power-on");
    spine_check(REG_PLL_CTRL);
    wait_lock();
    if (!scan_mode) begin
      spine_write(REG_PLL_CTRL, 32'h50);
      clock_stopped = 1;
      resume_margin = 70;
      core_down();
      status_check({23'h0, rejected_model, 8'h02}, "status with the PLL stopped for its configuration");
      spine_write(REG_PLL_CTRL, 32'h51);
      spine_check(REG_PLL_CTRL);
    end
    wait_core_ready();
    spine_write(REG_STATUS, 32'h100);
    status_check(32'h001, "status with the PLL locked");
  endtask

  // PLL_CTRL.enable is set at the first reg_clk edge of a register reset, and the lock takes 16 ref_clk cycles
  function automatic void pll_reset_started();
    lock_not_before = $realtime + 15 * 6.4ns;
  endfunction

  // status while the PLL locks
  task automatic locking_status_check(string what);
    bit [31:0] value;
    reg_read({3'd0, 13'(REG_STATUS)}, value);
    if (access_ack_time < lock_not_before) begin
      if (value !== {23'h0, rejected_model, 8'h02})
        fail($sformatf("%s: read %h, expected %h", what, value, {23'h0, rejected_model, 8'h02}));
    end else if ((value & ~32'h103) !== 0 || value[8] !== rejected_model || (value[0] === 1'b0 && value[1] !== 1'b1))
      fail($sformatf("%s: read %h", what, value));
  endtask

  // lock without software
  task automatic wait_lock();
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read({3'd0, 13'(REG_STATUS)}, value);
      polls++;
    end while ((value[0] !== 1'b1 || value[1] !== 1'b0) && polls < 400);
    if (polls >= 400)
      fail($sformatf("the PLL did not start by itself (status %h)", value));
  endtask

  // the core clock runs and software sees the core out of reset; the pipes finish their clear
  task automatic wait_core_ready();
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read({3'd0, 13'(REG_STATUS)}, value);
      polls++;
    end while ((value[0] !== 1'b1 || value[1] !== 1'b0) && polls < 400);
    if (polls >= 400)
      fail("the PLL did not lock or the core stayed in reset");
    if (value[8] !== rejected_model)
      fail($sformatf("STATUS rejected bit %0d, expected %0d", value[8], rejected_model));
    core_ok = 1;
    settled = 1;
    for (int p = 0; p < 4; p++) begin
      polls = 0;
      do begin
        reg_read(pipe_address(p, REG_HIST_CLEAR), value);
        polls++;
      end while (value !== 0 && polls < 200);
      if (value !== 0)
        fail($sformatf("pipe %0d: HIST_CLEAR stays busy (%h)", p, value));
      model[p].hist.table_ready = 1;
    end
  endtask

  // time of day known to the cycle, from a snapshot read and records of probe packets
  task automatic anchor_time();
    bit [31:0] ns;
    bit [31:0] sec_lo;
    bit [31:0] sec_hi;
    bit [31:0] frac;
    longint first;
    longint last;
    reg_read({3'd0, 13'(REG_TOD_NS)}, ns);
    first = access_req_cycle;
    last = access_ack_cycle;
    reg_read({3'd0, 13'(REG_TOD_SEC_LO)}, sec_lo);
    reg_read({3'd0, 13'(REG_TOD_SEC_HI)}, sec_hi);
    reg_read({3'd0, 13'(REG_TOD_FRAC)}, frac);
    if (ns >= NS_PER_SEC || sec_hi[31:16] != 0)
      fail($sformatf("time of day snapshot out of range: ns %0d sec_hi %h", ns, sec_hi));
    tod.anchor({sec_hi[15:0], sec_lo, ns[29:0], frac}, first - 2, last + 2);
    for (int round = 0; round < 6 && !tod.unique_value(); round++) begin
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 3; n++) begin
          tx.send(p, tx.probe(p), 1 + $urandom_range(5));
        end
      drain();
      if (!tod.known)
        break;
    end
    if (!tod.unique_value())
      fail($sformatf("time of day not matched to one cycle (%0d candidates)", tod.candidates.size()));
  endtask

  // a table entry for spi in the given way, pointing at set
  task automatic load_entry(int p, int way, bit [23:0] spi, int set);
    pipe_write(p, REG_TABLE + 'h100 * way + spi_index(spi), {8'(set), spi});
  endtask

  task automatic configure_pipes();
    for (int p = 0; p < 4; p++) begin
      pipe_write(p, REG_NODE_ID, 24'hA00000 + 24'(p * 'h1111) + 24'($urandom_range(255)));
      pipe_write(p, REG_NODE_ID_WIDE_HI, {$urandom} | 32'hFF000000);
      pipe_write(p, REG_NODE_ID_WIDE_LO, $urandom);
      pipe_write(p, REG_IF_ID, $urandom);
      for (int n = 0; n < 6; n++)
        load_entry(p, n % 2, tx.spi_for(p, n), 16 * p + (n < 4 ? n : 7));
    end
  endtask

  // end-of-run readout
  task automatic check_hist(int p);
    int sets[$];
    longint unsigned expected_sum;
    longint unsigned actual_sum;
    longint unsigned maybe_sum;
    string differences;
    bit [31:0] miss;
    bit [31:0] drop;
    bit [31:0] value;
    hist_model h;
    h = model[p].hist;
    foreach (h.count[key])
      if (!((key / 16) inside {sets}))
        sets.push_back(key / 16);
    foreach (h.maybe[key])
      if (!((key / 16) inside {sets}))
        sets.push_back(key / 16);
    foreach (h.either[key])
      if (!((key / 16) inside {sets}))
        sets.push_back(key / 16);
    foreach (h.entry[w, i])
      if (h.entry[w][i][32] && !(int'(h.entry[w][i][31:24]) inside {sets}))
        sets.push_back(h.entry[w][i][31:24]);
    begin
      int spare;
      spare = $urandom_range(255);
      if (!(spare inside {sets}))
        sets.push_back(spare);
    end
    expected_sum = 0;
    actual_sum = 0;
    maybe_sum = 0;
    foreach (h.count[key])
      expected_sum += h.count[key];
    foreach (h.maybe[key])
      maybe_sum += h.maybe[key];
    expected_sum += h.either_sure;
    maybe_sum += h.either_loose;
    foreach (sets[i])
      for (int bin = 0; bin < 16; bin++) begin
        longint unsigned want;
        longint unsigned extra;
        reg_read(pipe_address(p, REG_HIST + 16 * sets[i] + bin), value, $urandom_range(1));
        want = h.expected(sets[i], bin);
        extra = h.possible(sets[i], bin) + h.spread(sets[i], bin);
        actual_sum += value;
        if (value != want)
          differences = {differences, $sformatf(" set %0d bin %0d: %0d of %0d;", sets[i], bin, value, want)};
        if (longint'(value) > longint'(want + extra) || longint'(value) + steal_budget[p] < longint'(want))
          fail($sformatf("pipe %0d histogram set %0d bin %0d: read %0d, expected %0d (up to %0d more, %0d fewer)", p,
                         sets[i], bin, value, want, extra, steal_budget[p]));
      end
    for (int n = 0; n < traffic_reads.size(); n++)
      if (traffic_reads[n].pipe == p && traffic_reads[n].address >= REG_HIST) begin
        int set;
        int bin;
        set = (traffic_reads[n].address - REG_HIST) / 16;
        bin = (traffic_reads[n].address - REG_HIST) % 16;
        if (traffic_reads[n].value > h.expected(set, bin) + h.possible(set, bin) + h.spread(set, bin) ||
            traffic_reads[n].value < h.floor_of(set, bin))
          fail($sformatf("pipe %0d histogram set %0d bin %0d read during traffic: %0d outside %0d..%0d", p, set, bin,
                         traffic_reads[n].value, h.floor_of(set, bin),
                         h.expected(set, bin) + h.possible(set, bin) + h.spread(set, bin)));
      end
    reg_read(pipe_address(p, REG_HIST_MISS), miss);
    reg_read(pipe_address(p, REG_HIST_DROP), drop);
    check_read(pipe_address(p, REG_HIST_PARITY), 32'(h.parity), $sformatf("pipe %0d HIST_PARITY", p));
    if (miss < h.miss || drop < h.drop ||
        longint'(miss - h.miss) + longint'(drop - h.drop) != longint'(h.miss_or_drop) + longint'(expected_sum + maybe_sum - actual_sum) ||
        expected_sum + maybe_sum < actual_sum || expected_sum + maybe_sum - actual_sum > maybe_sum + steal_budget[p])
      fail($sformatf("pipe %0d histogram totals: HIST_MISS %0d (model %0d), HIST_DROP %0d (model %0d), %0d either way, counted %0d of %0d (%0d uncertain, %0d reads in traffic);%s",
                     p, miss, h.miss, drop, h.drop, h.miss_or_drop, actual_sum, expected_sum + maybe_sum, maybe_sum,
                     steal_budget[p], differences));
  endtask

  task automatic final_check();
    bit [31:0] value;
    drain();
    for (int p = 0; p < 4; p++) begin
      for (int a = REG_CTRL; a <= REG_MATCH; a++)
        pipe_check(p, a, $urandom_range(1));
      check_read(pipe_address(p, REG_HIST_CLEAR), 0, $sformatf("pipe %0d HIST_CLEAR", p));
      check_read(pipe_address(p, 'h007), 0, $sformatf("pipe %0d unused address", p));
      check_read(pipe_address(p, 'h0FF), 0, $sformatf("pipe %0d unused address", p));
      for (int a = COUNTER_FIRST; a <= REG_SPILL_DROP; a++)
        if (model[p].counter_loose[a] == 0)
          pipe_check(p, a, $urandom_range(1));
        else begin
          reg_read(pipe_address(p, a), value);
          if (value < model[p].counter[a] || value > model[p].counter[a] + model[p].counter_loose[a])
            fail($sformatf("pipe %0d register %h: read %0d, expected %0d (up to %0d more after configuration writes in traffic)",
                           p, a, value, model[p].counter[a], model[p].counter_loose[a]));
        end
      if (model[p].unfollowed != "")
        fail({"the bench cannot follow this outcome: ", model[p].unfollowed});
      reg_read(pipe_address(p, REG_FRAME_ERR), value);
      if (value < model[p].counter[REG_FRAME_ERR] || value > model[p].counter[REG_FRAME_ERR] + model[p].frame_err_loose)
        fail($sformatf("pipe %0d FRAME_ERR %0d, expected %0d (up to %0d more)", p, value, model[p].counter[REG_FRAME_ERR],
                       model[p].frame_err_loose));
      foreach (table_written[p][i]) begin
        pipe_check(p, table_written[p][i], 1);
        pipe_check(p, table_written[p][i] + 'h200);
        pipe_check(p, table_written[p][i] ^ 'h100);
        pipe_check(p, (table_written[p][i] ^ 'h100) + 'h200);
      end
      for (int n = 0; n < 2; n++) begin
        int address;
        address = REG_TABLE + $urandom_range('h1FF);
        pipe_check(p, address);
        pipe_check(p, address + 'h200);
      end
      check_hist(p);
    end
    for (int n = 0; n < traffic_reads.size(); n++)
      if (traffic_reads[n].address < REG_HIST) begin
        traffic_read_t t;
        longint unsigned low;
        longint unsigned high;
        t = traffic_reads[n];
        low = model[t.pipe].count_at(t.address, t.first_cycle - 64);
        high = model[t.pipe].count_at(t.address, t.last_cycle);
        if (t.value < low || t.value > high)
          fail($sformatf("pipe %0d counter %h read during traffic: %0d outside %0d..%0d", t.pipe, t.address, t.value, low,
                         high));
      end
    foreach (model[p])
      if (model[p].expected.size() != 0)
        fail($sformatf("pipe %0d: %0d expected beats never seen", p, model[p].expected.size()));
    spine_check(REG_PLL_CTRL);
    status_check({23'h0, rejected_model, 7'h0, 1'b1}, "final status");
    for (int a = REG_INC_NS; a <= REG_ADJ_NS; a++)
      spine_check(a);
    check_read({3'd0, 13'h050}, 0, "unused spine address");
    check_read({3'd0, 13'h1F0}, 0, "unused spine address");
    for (int target = 5; target < 8; target++)
      check_read({3'(target), 13'($urandom)}, 0, "unused target");
    reg_write({3'd6, 13'h0001}, $urandom);
    check_snapshot();
  endtask

  // a snapshot agrees with the time of day in the cycles of its read
  task automatic check_snapshot();
    bit [31:0] ns;
    bit [31:0] sec_lo;
    bit [31:0] sec_hi;
    bit [31:0] frac;
    longint first;
    longint last;
    bit found;
    if (!tod.unique_value())
      return;
    reg_read({3'd0, 13'(REG_TOD_NS)}, ns);
    first = access_req_cycle;
    last = access_ack_cycle;
    reg_read({3'd0, 13'(REG_TOD_SEC_LO)}, sec_lo);
    reg_read({3'd0, 13'(REG_TOD_SEC_HI)}, sec_hi);
    reg_read({3'd0, 13'(REG_TOD_FRAC)}, frac);
    found = 0;
    for (longint c = first - 2; c <= last + 2; c++)
      if (tod.at(c) == {sec_hi[15:0], sec_lo, ns[29:0], frac})
        found = 1;
    if (!found)
      fail($sformatf("time of day snapshot %0d.%09d frac %h fits no cycle between %0d and %0d", {sec_hi[15:0], sec_lo},
                     ns, frac, first, last));
  endtask

  // counter reads while packets flow
  task automatic read_in_traffic(int p, int address);
    traffic_read_t t;
    reg_read(pipe_address(p, address), t.value);
    t.pipe = p;
    t.address = address;
    t.first_cycle = access_req_cycle;
    t.last_cycle = access_ack_cycle;
    traffic_reads.push_back(t);
    if (address >= REG_HIST)
      steal_budget[p]++;
  endtask

  task automatic print_figures();
    longint beats_min;
    longint traced_min;
    beats_min = NEVER;
    traced_min = NEVER;
    for (int p = 0; p < 4; p++) begin
      if (beats_seen[p] < beats_min)
        beats_min = beats_seen[p];
      if (traced_seen[p] < traced_min)
        traced_min = traced_seen[p];
      $display("pipe %0d: %0d beats and %0d stamped packets in the 1000-cycle windows", p, beats_seen[p], traced_seen[p]);
    end
    $display("FIGURE beats_per_kcycle %0d", beats_min * 1000 / (beats_window_last - beats_window_first));
    $display("FIGURE traced_per_kcycle %0d", traced_min * 1000 / (traced_window_last - traced_window_first));
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE cycles %0d", cycle);
    if (latency_max != LATENCY || latency_min != LATENCY)
      fail($sformatf("sop latency %0d to %0d cycles, specified %0d", latency_min, latency_max, LATENCY));
  endtask

  task automatic test_workload();
    configure_pipes();
    anchor_time();

    // a beat in every cycle
    for (int p = 0; p < 4; p++) begin
      int beats;
      beats = 0;
      while (beats < 1100) begin
        packet pk;
        pk = tx.untraced(p, p == 1 ? 60 + $urandom_range(1440) : 64 * $urandom_range(24, 1) - $urandom_range(4));
        tx.send(p, pk, 0);
        beats += pk.beats();
      end
    end
    beats_window_first = cycle + 4;
    beats_window_last = beats_window_first + 1000;
    measure_beats = 1;
    drain();
    measure_beats = 0;

    // one-beat traced packets, each followed by one idle cycle
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 520; n++) begin
        packet pk;
        int record_bytes;
        record_bytes = p == 1 ? 4 * (1 + n % 8) : (p == 0 ? 8 : 12 + 8 * (n % 2));
        pk = tx.short_traced(p, record_bytes, p == 1 && n % 3 == 0, tx.spi_for(p, n % 7), tx.random_delay());
        tx.send(p, pk, 1);
      end
    traced_window_first = cycle + 4;
    traced_window_last = traced_window_first + 1000;
    measure_traced = 1;
    drain();
    measure_traced = 0;

    // everything at once, with counters read in traffic
    for (int p = 0; p < 4; p++)
      model[p].hist.settle();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, p == 1 ? 60 : 25);
    for (int n = 0; n < 12; n++) begin
      int address;
      address = n % 4 == 3 ? REG_HIST + 16 * (16 * (1 + n % 2) + n % 4) + $urandom_range(15) : COUNTER_FIRST + $urandom_range(6);
      read_in_traffic(1 + n % 2, address);
    end
  endtask

  task automatic test_formats();
    int p;
    configure_pipes();
    pipe_write(3, REG_MATCH, 24'h07ABCD);
    anchor_time();

    // sizes and record lengths, both node ID forms
    p = 0;
    for (int size = 0; size < 4; size++)
      for (int record_bytes = 4; record_bytes <= 32; record_bytes += 4)
        for (int wide = 0; wide < 2; wide++) begin
          option_plan o;
          int length;
          length = size == 0 ? 60 : size == 1 ? 150 : size == 2 ? 1500 : 120;
          p = (record_bytes / 4 + wide + size) % 2 == 0 ? 1 : (record_bytes / 4 + size) % 4;
          o = tx.plan_for(p, length, record_bytes);
          o.trace_type = tx.trace_type_for(record_bytes, wide);
          if (length > 100)
            repeat ($urandom_range(4))
              o.lead.push_back(4 * $urandom_range(4));
          o.trace_data = length > 100 ? 4 * $urandom_range(3) : 0;
          o.remaining = 8 + $urandom_range(30);
          tx.offer_plan(p, o, $urandom_range(2));
        end

    // overflow of each kind, with the traced case at each limit
    for (int q = 0; q < 4; q++) begin
      option_plan o;
      p = q == 3 ? 1 : q;
      o = tx.plan_for(p, 150, 12);
      o.remaining = 2;
      tx.offer_plan(p, o);
      o = tx.plan_for(p, 150, 12);
      o.remaining = 3;
      tx.offer_plan(p, o);
      o = tx.plan_for(p, 300, 8);
      o.nsh_length = 62;
      tx.offer_plan(p, o);
      o = tx.plan_for(p, 300, 8);
      o.nsh_length = 61;
      tx.offer_plan(p, o);
      o = tx.plan_for(p, 300, 8);
      o.trace_data = 112;
      tx.offer_plan(p, o);
      o = tx.plan_for(p, 300, 4);
      o.trace_data = 112;
      tx.offer_plan(p, o);
      o = tx.plan_for(p, 150, 8);
      o.trace_data = 108;
      tx.offer_plan(p, o);
    end

    // unsupported trace types and node lengths
    for (int q = 0; q < 5; q++) begin
      bit [23:0] kinds[5];
      option_plan o;
      kinds = '{24'h840000, 24'h800800, 24'h000000, 24'h800001, 24'hC00000};
      p = q % 2 == 0 ? 1 : q % 4;
      o = tx.plan_for(p, 150, 8);
      o.trace_type = kinds[q];
      o.node_length = q == 4 ? 3 : record_length(kinds[q]) / 4;
      tx.offer_plan(p, o);
    end

    // malformed headers
    for (int q = 0; q < 6; q++) begin
      option_plan o;
      p = q % 2 == 0 ? 1 : 2;
      o = tx.plan_for(p, 150, 8);
      case (q)
        0: o.nsh_length = 1;
        1: begin
          o.lead.push_back(0);
          o.nsh_length = 5;
        end
        2: o.length = 30;
        3: o.tlv_length = 4;
        4: begin
          o.trace_data = 16;
          o.nsh_length = 7;
        end
        5: begin
          o.nsh_length = 0;
          o.length = 64;
        end
      endcase
      tx.offer_plan(p, o);
    end

    // later options, non-NSH frames and short packets
    for (int q = 0; q < 4; q++) begin
      option_plan o;
      p = q == 2 ? 3 : 1;
      o = tx.plan_for(p, 200, 8);
      o.later = 1;
      if (q == 1)
        o.trace_type = 24'h840000;
      if (q == 3)
        o.remaining = 0;
      tx.offer_plan(p, o);
    end
    for (int q = 0; q < 3; q++) begin
      option_plan o;
      p = q == 0 ? 1 : q;
      o = tx.plan_for(p, 150, 8);
      if (q == 0)
        o.ethertype = 16'h88A8;
      if (q == 1)
        o.version = 1;
      if (q == 2)
        o.md_type = 1;
      tx.offer_plan(p, o);
    end
    for (int i = 0; i < 14; i++) begin
      int lengths[14];
      option_plan o;
      lengths = '{1, 13, 14, 21, 22, 33, 34, 45, 63, 64, 65, 127, 128, 129};
      p = i % 3 == 0 ? 0 : 1;
      o = tx.plan_for(p, lengths[i], 4 * (1 + i % 8));
      tx.offer_plan(p, o, $urandom_range(1));
    end

    // the last TLV start in the window, behind empty and mixed TLVs
    for (int q = 0; q < 6; q++) begin
      option_plan o;
      p = q < 4 ? 1 : q - 4;
      o = tx.plan_for(p, q == 1 ? 1500 : 200, 8 + 4 * q);
      o.lead.delete();
      if (q <= 1 || q == 4)
        repeat (26)
          o.lead.push_back(0);
      else if (q == 2 || q == 5)
        o.lead = '{8, 1, 12, 0, 20, 3};
      else
        o.lead = '{8, 1, 12, 0, 20, 3, 7, 16};
      tx.offer_plan(p, o);
    end
    begin
      option_plan o;
      o = tx.plan_for(1, 200, 8);
      repeat (27)
        o.lead.push_back(0);
      tx.offer_plan(1, o);
      o = tx.plan_for(1, 200, 8);
      repeat (24)
        o.lead.push_back(0);
      o.lead.push_back(4);
      tx.offer_plan(1, o);
    end
    drain();

    // stamping off, binning off, another match value
    pipe_write(2, REG_CTRL, 32'h2);
    pipe_write(0, REG_CTRL, 32'h1);
    for (int q = 0; q < 8; q++) begin
      option_plan o;
      p = q % 2 == 0 ? 2 : 0;
      o = tx.plan_for(p, 100 + 30 * q, 4 * (1 + q));
      if (q == 2)
        o.remaining = 0;
      if (q == 4)
        o.trace_type = 24'h840000;
      if (q == 6)
        o.tlv_length = 4;
      tx.offer_plan(p, o);
    end
    for (int q = 0; q < 6; q++) begin
      option_plan o;
      o = tx.plan_for(3, 150, 8);
      if (q % 2 == 0) begin
        o.option_class = 16'h0000;
        o.option_type = 8'h01;
      end
      tx.offer_plan(3, o);
    end
    drain();
    pipe_write(2, REG_CTRL, 32'h3);
    pipe_write(0, REG_CTRL, 32'h3);
    record_offsets();
    long_tlvs();
    upper_half_entries();
    tlv_chains();
    cut_options();
    keys_past_end();
    zero_match_past_end();
    node_writes_meet_packets();
    match_writes_meet_packets();
    for (int q = 0; q < 4; q++)
      tx.random_mix(q, 10);
  endtask

  // Configuration writes against one packet, in the spirit of the interface rule that a write
  // is atomic: the packet leaves wholly under the old or wholly under the new value. The
  // write's path through the register crossing is not assumed. Each trial waits for a reg_clk
  // edge, puts the packet's sop on the north pins lead cycles later and requests the write at
  // the following edge, and the sweep of lead is wider than the crossing, so that the write
  // reaches the pipe in every cycle of the packet's passage in some trial. Each lead is tried
  // twice, writing the two values in turn, so that each direction meets each cycle.
  localparam int SWEEP_LEADS = 24;
  localparam int SWEEP_TRIALS = 2 * SWEEP_LEADS;

  int sweep_met;
  longint sweep_lead_min = NEVER;
  longint sweep_lead_max = -NEVER;
  longint sweep_access_max = 0;

  task automatic write_meets_packet(int p, int address, bit [31:0] value, packet pk, int lead, int delay = -1);
    bit done;
    longint sop;
    wait_inputs_sent();
    core_cycles(LATENCY + 4);
    reg_edge();
    tx.idle(p, lead);
    sop = cycle + 1 + lead;
    if (delay >= 0)
      pk.meta[63:32] = tx.ingress_for(delay, tx.plan[p].size());
    tx.send(p, pk, 1);
    done = 0;
    fork
      begin
        pipe_write(p, address, value);
        done = 1;
      end
    join_none
    wait (done);
    if (sop + LATENCY >= access_req_cycle && sop <= access_ack_cycle)
      sweep_met++;
    if (sop - access_req_cycle < sweep_lead_min)
      sweep_lead_min = sop - access_req_cycle;
    if (sop - access_req_cycle > sweep_lead_max)
      sweep_lead_max = sop - access_req_cycle;
    if (access_ack_cycle - access_req_cycle > sweep_access_max)
      sweep_access_max = access_ack_cycle - access_req_cycle;
  endtask

  // the sweep is only of use if packets were in the pipe while their writes were in flight
  task automatic sweep_check(string what, int trials);
    $display("%s: %0d of %0d packets in the pipe during their write, sop %0d to %0d cycles after the request, acknowledge within %0d",
             what, sweep_met, trials, sweep_lead_min, sweep_lead_max, sweep_access_max);
    if (sweep_met < trials / 2)
      fail($sformatf("%s: only %0d of %0d packets were in the pipe while their write was in flight", what, sweep_met,
                     trials));
    sweep_met = 0;
    sweep_lead_min = NEVER;
    sweep_lead_max = -NEVER;
    sweep_access_max = 0;
  endtask

  // a two-beat packet whose option at start carries trace type, so that a node ID field of the
  // record straddles bytes 63 and 64
  function automatic packet straddling_packet(int p, int start, bit [23:0] trace_type);
    option_plan o;
    packet pk;
    o = tx.plan_for(p, 90 + $urandom_range(30), 8);
    o.trace_type = trace_type;
    o.lead.delete();
    o.lead.push_back(start - 26);
    o.ttl = 6'($urandom);
    o.remaining = 8 + $urandom_range(20);
    pk = tx.build(o, p);
    pk.meta = {tx.ingress_for(tx.random_delay(), tx.plan[p].size()), 24'($urandom), 8'($urandom)};
    return pk;
  endfunction

  // NODE_ID with the option at byte 50 (bits 0 and 3, record bytes 62 to 69), and each half of
  // the wide node ID with the option at 50 and 46 (bit 8), so that the written field spans the
  // two beats
  task automatic node_writes_meet_packets();
    localparam int P = 1;
    int addresses[3];
    int starts[3];
    bit [23:0] kinds[3];
    bit [31:0] values[3][2];
    addresses = '{REG_NODE_ID, REG_NODE_ID_WIDE_HI, REG_NODE_ID_WIDE_LO};
    starts = '{50, 50, 46};
    kinds = '{24'h900000, 24'h008000, 24'h008000};
    values = '{'{32'h9C09D1, 32'h63F62E}, '{32'h9C09D1, 32'h63F62E}, '{32'h9C09D1E7, 32'h63F62E18}};
    foreach (addresses[i]) begin
      drain();
      pipe_write(P, addresses[i], values[i][0]);
      for (int trial = 0; trial < SWEEP_TRIALS; trial++)
        write_meets_packet(P, addresses[i], values[i][(trial + 1) % 2], straddling_packet(P, starts[i], kinds[i]),
                           trial / 2);
      sweep_check($sformatf("pipe %0d register %h written in packets", P, addresses[i]), SWEEP_TRIALS);
    end
    drain();
  endtask

  function automatic int put_option(packet pk, int at, bit [23:0] key, bit [23:0] trace_type);
    pk.bytes[at] = key[15:8];
    pk.bytes[at + 1] = key[7:0];
    pk.bytes[at + 2] = key[23:16];
    pk.bytes[at + 3] = {1'($urandom), 7'd8};
    pk.bytes[at + 4] = 8'($urandom);
    pk.bytes[at + 5] = 8'($urandom);
    pk.bytes[at + 6] = {5'(record_length(trace_type) / 4), 3'b000};
    pk.bytes[at + 7] = {1'b0, 7'(8 + $urandom_range(20))};
    pk.bytes[at + 8] = trace_type[23:16];
    pk.bytes[at + 9] = trace_type[15:8];
    pk.bytes[at + 10] = trace_type[7:0];
    pk.bytes[at + 11] = 8'($urandom);
    return at + 12;
  endfunction

  // one option for each key, the first at byte 22 and the second in beat 1, both traceable
  function automatic packet two_key_packet(int p, int length, bit [23:0] first_key, bit [23:0] first_type, int second_at,
                                           bit [23:0] second_key, bit [23:0] second_type);
    packet pk;
    int position;
    pk = tx.new_packet(length < 300 ? 300 : length, p);
    tx.put_nsh(pk, 0, 6'($urandom), tx.spi_for(p, $urandom_range(5)));
    position = put_option(pk, 22, first_key, first_type);
    position = tx.put_tlv(pk, position, 16'h0100, 8'h22, second_at - position - 4);
    position = put_option(pk, position, second_key, second_type);
    position = tx.put_tlv(pk, position, 16'h0200, 8'h33, 4);
    pk.bytes[15][5:0] = 6'((position - 14) / 4);
    pk.set_length(length);
    pk.meta[63:32] = tx.ingress_for(tx.random_delay(), tx.plan[p].size());
    return pk;
  endfunction

  // MATCH between the reset key and another, against packets that hold an option for each.
  // Under either value exactly one TLV matches, so every packet is stamped once and none
  // counts OPT_LATER. The second option lies in beat 1, at byte 70 after an 8-byte record or at
  // byte 118 after a 24-byte one, so that the walk of a later beat meets the other value.
  task automatic match_writes_meet_packets();
    localparam int P = 1;
    localparam bit [23:0] OTHER_KEY = 24'h5B5A5A;
    bit [23:0] saved;
    bit [23:0] keys[2];
    bit [31:0] later_before;
    saved = model[P].match;
    keys = '{MATCH_RESET, OTHER_KEY};
    drain();
    pipe_write(P, REG_MATCH, keys[0]);
    reg_read(pipe_address(P, REG_OPT_LATER), later_before);
    for (int layout = 0; layout < 2; layout++) begin
      for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
        packet pk;
        if (layout == 0)
          pk = two_key_packet(P, 150, keys[0], 24'hC00000, 70, keys[1], 24'hC00000);
        else
          pk = two_key_packet(P, 246, keys[1], 24'hFA0000, 118, keys[0], 24'h800000);
        write_meets_packet(P, REG_MATCH, keys[(trial + 1) % 2], pk, trial / 2);
      end
      sweep_check($sformatf("pipe %0d MATCH written in packets", P), SWEEP_TRIALS);
      drain();
      if (model[P].match != keys[0])
        pipe_write(P, REG_MATCH, keys[0]);
    end
    drain();
    check_read(pipe_address(P, REG_OPT_LATER), later_before, $sformatf("pipe %0d OPT_LATER after MATCH writes in packets", P));
    pipe_write(P, REG_MATCH, saved);
  endtask

  // With MATCH = 0 a TLV walk that ends exactly where the packet ends points at the unused
  // bytes of the last beat, which are no part of the packet and hold no TLV, whatever they
  // carry. A 30-byte packet with one 4-byte TLV passes with PKT_IN alone, and a 42-byte one
  // with an option for class 0 type 0 ahead of that TLV is stamped without OPT_LATER.
  task automatic zero_match_past_end();
    bit [23:0] saved[4];
    for (int p = 0; p < 4; p++) begin
      saved[p] = model[p].match;
      pipe_write(p, REG_MATCH, 24'h000000);
    end
    for (int p = 0; p < 4; p++)
      for (int fill = 0; fill < 3; fill++)
        for (int optioned = 0; optioned < 2; optioned++) begin
          option_plan o;
          packet pk;
          int length;
          o = tx.plan_for(p, 0, 8);
          o.lead.delete();
          if (optioned) begin
            o.tail = 1;
            length = 42;
          end else begin
            o.option = 0;
            o.lead.push_back(4);
            o.lead_key.push_back(24'h111111);
            length = 30;
          end
          o.length = length;
          pk = tx.build(o, p);
          if (optioned) begin
            pk.bytes[34] = 8'h11;
            pk.bytes[35] = 8'h11;
            pk.bytes[36] = 8'h11;
          end
          for (int n = length; n < pk.bytes.size(); n++)
            pk.bytes[n] = fill == 0 ? 8'h00 : fill == 1 ? 8'hFF : 8'($urandom);
          pk.meta[63:32] = tx.ingress_for(tx.random_delay(), tx.plan[p].size());
          tx.send(p, pk, 1);
        end
    drain();
    for (int p = 0; p < 4; p++) begin
      pipe_check(p, REG_MALFORMED);
      pipe_check(p, REG_OPT_LATER);
      pipe_check(p, REG_PKT_TRACED);
      pipe_write(p, REG_MATCH, saved[p]);
    end
  endtask

  // a traced packet whose option follows TLVs of the given value lengths
  function automatic packet placed_packet(int p, bit [23:0] trace_type, int lead[$], bit decoy);
    option_plan o;
    packet pk;
    o = tx.plan_for(p, 150 + $urandom_range(150), 4);
    o.trace_type = trace_type;
    o.lead = lead;
    o.decoy = decoy;
    o.ttl = 6'($urandom);
    o.remaining = 8 + $urandom_range(20);
    o.trace_data = 4 * $urandom_range(2);
    pk = tx.build(o, p);
    pk.meta = {tx.ingress_for(tx.random_delay(), tx.plan[p].size()), 24'($urandom), 8'($urandom)};
    return pk;
  endfunction

  // every field at every word slot of the beat, with random queue depths and node data
  task automatic record_offsets();
    bit [23:0] kinds[14];
    kinds = '{24'h020000, 24'h420000, 24'h220000, 24'h120000, 24'h0A0000, 24'h3A8000, 24'hFA0000, 24'hFA8000,
              24'h7A8000, 24'h028000, 24'h400000, 24'h008000, 24'h600000, 24'h380000};
    configure_pipes();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 14; k++)
        for (int slot = 0; slot < 16; slot++) begin
          int lead[$];
          int offset;
          offset = 4 * ((slot + k + p) % 16) + (k % 3 == 0 ? 64 * $urandom_range(1) : 0);
          if (offset >= 8 && $urandom_range(1)) begin
            int first;
            first = 4 * $urandom_range(offset / 4 - 1, 1);
            lead = '{first - 4, offset - first - 4};
          end else if (offset >= 4)
            lead = '{offset - 4};
          tx.offer(p, placed_packet(p, kinds[k], lead, 0), $urandom_range(3) == 0);
        end
    drain();
  endtask

  // options near the end of packets of one and two beats, whole or cut by the end;
  // unsupported bits one at a time; malformed options that would also overflow
  task automatic cut_options();
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 24; n++) begin
        option_plan o;
        int start;
        start = 22 + 4 * $urandom_range(26, n < 8 ? 0 : 10);
        o = tx.plan_for(p, 0, 8);
        o.lead.delete();
        if (start > 22)
          o.lead.push_back(start - 26);
        o.length = start + 6 + $urandom_range(12);
        if (o.length > 128)
          o.length = 128;
        tx.offer_plan(p, o, $urandom_range(1));
      end
    for (int bit_number = 5; bit_number < 24; bit_number++)
      if (bit_number != 6 && bit_number != 8) begin
        option_plan o;
        int p;
        p = bit_number % 4;
        o = tx.plan_for(p, 150, 8);
        o.trace_type = 24'hC00000 | (24'h800000 >> bit_number);
        tx.offer_plan(p, o);
      end
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 3; q++) begin
        option_plan o;
        o = tx.plan_for(p, 150, 12);
        o.remaining = 0;
        if (q == 0)
          o.tlv_length = 4;
        else if (q == 1)
          o.nsh_length = 1;
        else
          o.option_class = ~o.option_class;
        tx.offer_plan(p, o);
      end

    // A one-beat packet whose option header runs past its end, followed without the idle
    // cycle by a packet of two beats. Nothing grows, so the first is still malformed.
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 4; n++) begin
        option_plan o;
        packet pk;
        int start;
        start = 22 + 4 * $urandom_range(9);
        o = tx.plan_for(p, 0, 8);
        o.lead.delete();
        if (start > 22)
          o.lead.push_back(start - 26);
        o.length = start + 4 + $urandom_range(7);
        if (o.length > 64)
          o.length = 64;
        pk = tx.build(o, p);
        pk.meta[63:32] = tx.ingress_for(tx.random_delay(), tx.plan[p].size());
        tx.send(p, pk, 0);
        tx.offer(p, tx.untraced(p, 65 + $urandom_range(63)));
      end
    drain();
  endtask

  // TLV chains that end where the packet ends, with the next start at the end or one or two
  // bytes before it, and the match value carried on into the unused bytes of the last beat.
  // Unused bytes are no part of the packet, so none of these packets has an option. Each
  // match value is used only where one of its nonzero bytes falls past the end.
  task automatic keys_past_end();
    bit [23:0] saved[4];
    bit [23:0] values[3];
    values = '{MATCH_RESET, 24'h00AB00, 24'h0000CD};
    for (int p = 0; p < 4; p++)
      saved[p] = model[p].match;
    foreach (values[v]) begin
      bit [7:0] key[3];
      key = '{values[v][15:8], values[v][7:0], values[v][23:16]};
      for (int p = 0; p < 4; p++)
        pipe_write(p, REG_MATCH, values[v]);
      for (int p = 0; p < 4; p++)
        for (int start = 22; start <= 126; start += 4)
          for (int held_bytes = 0; held_bytes < 3; held_bytes++) begin
            option_plan o;
            packet pk;
            bit beyond;
            beyond = 0;
            for (int k = held_bytes; k < 3; k++)
              if (key[k] != 0)
                beyond = 1;
            if (!beyond)
              continue;
            o = tx.plan_for(p, start + held_bytes, 8);
            o.option = 0;
            o.lead.delete();
            if (start > 22)
              o.lead.push_back(start - 26);
            pk = tx.build(o, p);
            for (int k = 0; k < 4; k++)
              if (start + k < pk.bytes.size())
                pk.bytes[start + k] = k < 3 ? key[k] : 8'h08;
            pk.meta[63:32] = tx.ingress_for(tx.random_delay(), tx.plan[p].size());
            tx.offer(p, pk);
          end
      drain();
    end
    for (int p = 0; p < 4; p++)
      pipe_write(p, REG_MATCH, saved[p]);
  endtask

  // chains of short TLVs up to an option anywhere in the window, some with keys one bit
  // away from the match value, under a random match value and then its complement
  task automatic tlv_chains();
    bit [23:0] saved[4];
    bit [23:0] kinds[6];
    bit [23:0] chosen[4];
    kinds = '{24'hFA0000, 24'h380000, 24'h420000, 24'h7A8000, 24'h008000, 24'hC00000};
    for (int p = 0; p < 4; p++) begin
      saved[p] = model[p].match;
      chosen[p] = 24'($urandom);
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < 4; p++)
        pipe_write(p, REG_MATCH, phase == 0 ? chosen[p] : ~chosen[p]);
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 100; n++) begin
          option_plan o;
          packet pk;
          int target;
          int total;
          o = tx.plan_for(p, 150 + $urandom_range(150), 4);
          o.trace_type = kinds[$urandom_range(5)];
          o.decoy = 1;
          o.later = $urandom_range(3) == 0;
          o.ttl = 6'($urandom);
          target = 4 * $urandom_range(26);
          total = 0;
          while (total < target) begin
            int words;
            int length;
            words = $urandom_range((target - total) / 4 - 1 < 10 ? (target - total) / 4 - 1 : 10);
            length = 4 * words - (words > 0 && $urandom_range(3) == 0 ? $urandom_range(3, 1) : 0);
            o.lead.push_back(length);
            o.lead_key.push_back($urandom_range(2) == 0 ? model[p].match ^ (24'd1 << $urandom_range(23)) :
                                                           {8'h22, 16'h0100 + 16'(o.lead.size())});
            total += 4 + 4 * words;
          end
          pk = tx.build(o, p);
          pk.meta = {tx.ingress_for(tx.random_delay(), tx.plan[p].size()), 24'($urandom), 8'($urandom)};
          tx.offer(p, pk, $urandom_range(1));
        end
      drain();
    end
    for (int p = 0; p < 4; p++)
      pipe_write(p, REG_MATCH, saved[p]);
  endtask

  // TLVs that jump far ahead, over values that look like the option. The first of each group
  // lands the option on the last start in the window (byte 126), and the second from the
  // second beat lands exactly one beat beyond it. The last four, from the second beat, land
  // 4, 8, 16 and 32 bytes beyond byte 126, over a look-alike of the option at byte 126.
  task automatic long_tlvs();
    for (int p = 0; p < 4; p++)
      for (int first = 0; first <= 96; first += 4)
        for (int n = 0; n < 7; n++) begin
          int lead[$];
          int length;
          if (n >= 3 && first < 40)
            continue;
          if (n == 0)
            length = 100 - first;
          else if (n == 1 && first >= 40)
            length = 164 - first;
          else if (n >= 3)
            length = 100 - first + (4 << (n - 3));
          else
            length = 64 + 4 * $urandom_range(15);
          if (first == 0)
            lead = '{length};
          else
            lead = '{first - 4, length};
          tx.offer(p, placed_packet(p, 24'hFA0000, lead, 1), 0);
        end
    drain();
  endtask

  // Each link from a start in the lower half of a walked beat to one in its upper half: from
  // bytes 22 and 26 to bytes 30 to 58 in beat 0, and from bytes 62 to 90 to bytes 94 to 122 in
  // beat 1. The TLV at the lower start lands on the upper one with 0 to 3 bytes of padding,
  // taken in turn across the pipes. The upper start holds the option, or a TLV of another key
  // ahead of the option, so the packet is stamped only where the walk takes that link. A start
  // in beat 1 is reached either by one TLV from byte 22 or over the start at byte 62, which is
  // itself reached over byte 58, so both the carried start and the walk inside the beat lead to
  // the link.
  task automatic upper_half_entries();
    bit [23:0] kinds[4];
    kinds = '{24'hFA0000, 24'h380000, 24'hC00000, 24'h008000};
    for (int p = 0; p < 4; p++)
      for (int beat = 0; beat < 2; beat++)
        for (int low = beat == 0 ? 6 : 0; low < 8; low++)
          for (int high = 8; high < 16; high++)
            for (int ahead = 0; ahead < 2; ahead++) begin
              int from;
              int to;
              int words;
              int lead[$];
              from = 64 * beat + 4 * low - 2;
              to = 64 * beat + 4 * high - 2;
              lead.delete();
              if (from == 26)
                lead = '{0};
              else if (from >= 62 && ahead == 0)
                lead = '{from - 26};
              else if (from == 62)
                lead = '{32, 0};
              else if (from > 62)
                lead = '{36, from - 66};
              words = (to - from) / 4 - 1;
              lead.push_back(words > 0 ? 4 * words - (p + high + ahead) % 4 : 0);
              if (ahead)
                lead.push_back(4 * $urandom_range((122 - to) / 4));
              tx.offer(p, placed_packet(p, kinds[(low + high + p) % 4], lead, 1), 0);
            end
    drain();
  endtask

  // Every counter memory of every pipe is loaded with one word whose lanes sit just below the
  // carries into bits 17, 18 and 31 and below saturation, which traffic alone would take
  // 2^17 updates or more to reach.
  localparam int PRELOAD_SET = 200;

  function automatic bit [23:0] preload_spi(int p);
    return {8'hD7, 8'(p), 8'h3C};
  endfunction

  task automatic counter_carries();
    bit [31:0] lanes[4];
    bit [127:0] word;
    lanes = '{32'h0003_FFFE, 32'h0001_FFFF, 32'hFFFF_FFFE, 32'h7FFF_FFFF};
    for (int p = 0; p < 4; p++)
      load_entry(p, 0, preload_spi(p), PRELOAD_SET);
    drain();
    for (int lane = 0; lane < 4; lane++)
      word[32 * lane +: 32] = lanes[lane];
    fakeram_256x128_preload::address = PRELOAD_SET;
    fakeram_256x128_preload::word = word;
    fakeram_256x128_preload::requests++;
    core_cycles(2);
    for (int p = 0; p < 4; p++)
      for (int bin = 0; bin < 16; bin++) begin
        model[p].hist.preload(PRELOAD_SET, bin, lanes[bin % 4]);
        check_read(pipe_address(p, REG_HIST + 16 * PRELOAD_SET + bin), lanes[bin % 4],
                   $sformatf("pipe %0d loaded counter of bin %0d", p, bin), bin % 2);
      end
    for (int n = 0; n < 3; n++)
      for (int p = 0; p < 4; p++)
        for (int bin = 0; bin < 16; bin++)
          tx.send(p, tx.short_traced(p, 8, 0, preload_spi(p), tx.delay_in_bin(bin)), 1);
    drain();
    for (int p = 0; p < 4; p++)
      for (int bin = 0; bin < 16; bin++)
        check_read(pipe_address(p, REG_HIST + 16 * PRELOAD_SET + bin), 32'(model[p].hist.expected(PRELOAD_SET, bin)),
                   $sformatf("pipe %0d counter of bin %0d counted across its carry", p, bin), bin % 2);
  endtask

  // Updates of one word every other cycle take it from the forwarding register, which frees
  // the read slot between them, so a read in that memory drops no update. The read is of
  // another word of the same memory and lane, so that it must address its own word.
  task automatic forwarded_slots();
    bit [31:0] drops[4];
    longint stream_end;
    for (int p = 0; p < 4; p++)
      reg_read(pipe_address(p, REG_HIST_DROP), drops[p]);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 160; n++)
        tx.send(p, tx.short_traced(p, 8, 0, preload_spi(p), tx.delay_in_bin(5)), 1);
    stream_end = cycle + 2 * 160;
    core_cycles(20);
    for (int p = 0; p < 4; p++)
      check_read(pipe_address(p, REG_HIST + 16 * (PRELOAD_SET - 1) + 5), 32'(model[p].hist.expected(PRELOAD_SET - 1, 5)),
                 $sformatf("pipe %0d read of another word in the memory of forwarded updates", p));
    if (access_ack_cycle > stream_end)
      fail("the counter reads ended after the stream of updates");
    drain();
    for (int p = 0; p < 4; p++) begin
      check_read(pipe_address(p, REG_HIST_DROP), drops[p], $sformatf("pipe %0d HIST_DROP after reads beside forwarded updates", p));
      check_read(pipe_address(p, REG_HIST + 16 * PRELOAD_SET + 5), 32'(model[p].hist.expected(PRELOAD_SET, 5)),
                 $sformatf("pipe %0d counter of forwarded updates", p));
    end
  endtask

  // The bin shift cases count in a set of their own in pipes 1 and 2, whose table entries
  // take ways that no other entry of the run holds.
  localparam int SCALE_SET = 240;

  function automatic bit [23:0] scale_spi(int p);
    return {8'hB5, 8'h5C, 8'(p)};
  endfunction

  task automatic load_spare_entry(int p, bit [23:0] spi, int set);
    int way;
    way = model[p].hist.entry[0][spi_index(spi)][32] ? 1 : 0;
    if (model[p].hist.entry[way][spi_index(spi)][32])
      fail($sformatf("pipe %0d: no free way at table index %0d for %h", p, spi_index(spi), spi));
    load_entry(p, way, spi, set);
  endtask

  // At every bin shift s, one packet on each side of the lowest and the highest bin boundary,
  // 2^(s+1) and 2^(s+15) ns, one at the largest delay, and one at 2^s - 1 ns, whose log2 lies
  // below the shift. Bins 1 and 14 then count one packet per shift and bins 0 and 15 two. The
  // next shift is written once the packets have left the pipe, and the final readout holds
  // the other bins of the set to the model.
  task automatic bin_scale_boundaries();
    int delays[6];
    for (int shift = 0; shift < 8; shift++) begin
      for (int p = 1; p <= 2; p++)
        pipe_write(p, REG_CTRL, {25'd0, 3'(shift), 4'h3});
      delays = '{(2 << shift) - 1, 2 << shift, (1 << (shift + 15)) - 1, 1 << (shift + 15), int'(NS_PER_SEC - 1),
                 (1 << shift) - 1};
      for (int p = 1; p <= 2; p++)
        foreach (delays[n])
          tx.send(p, tx.short_traced(p, 8, 0, scale_spi(p), delays[n]), 1);
      wait_inputs_sent();
      core_cycles(LATENCY + 2);
    end
    for (int p = 1; p <= 2; p++) begin
      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET), 16, $sformatf("pipe %0d bin 0 of the boundary delays", p));
      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 1), 8, $sformatf("pipe %0d bin 1 of the boundary delays", p));
      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 14), 8, $sformatf("pipe %0d bin 14 of the boundary delays", p));
      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 15), 16, $sformatf("pipe %0d bin 15 of the boundary delays", p));
    end
  endtask

  // CTRL written in a stream of traced packets, one every two cycles, into the same set.
  // Packets that left the pipe before the write's request count with the old shift, packets
  // whose sop follows its acknowledge with the new one, and those between with either. Pipe 1
  // goes from shift 5 to 2 and pipe 2 from 3 to 4, so that every shift bit changes in both,
  // and the delays of 4,096 to 8,191 ns count in bin 12 - s, away from the boundary bins.
  task automatic bin_scale_in_traffic();
    localparam int PACKETS = 80;
    int old_shift[1:2];
    int new_shift[1:2];
    longint request[1:2];
    longint acknowledge[1:2];
    longint first_sop;
    int delay;
    old_shift = '{5, 3};
    new_shift = '{2, 4};
    for (int p = 1; p <= 2; p++)
      pipe_write(p, REG_CTRL, {25'd0, 3'(old_shift[p]), 4'h3});

    delay = 4096 + $urandom_range(4095);
    first_sop = cycle + 1;
    for (int p = 1; p <= 2; p++)
      for (int n = 0; n < PACKETS; n++)
        tx.send(p, tx.short_traced(p, 8, 0, scale_spi(p), delay), 1);
    core_cycles(30);
    for (int p = 1; p <= 2; p++) begin
      pipe_write(p, REG_CTRL, {25'd0, 3'(new_shift[p]), 4'h3});
      request[p] = access_req_cycle;
      acknowledge[p] = access_ack_cycle;
    end
    drain();

    for (int p = 1; p <= 2; p++) begin
      int old_side;
      int new_side;
      bit [31:0] old_count;
      bit [31:0] new_count;
      old_side = 0;
      new_side = 0;
      for (int n = 0; n < PACKETS; n++) begin
        if (first_sop + 2 * n + LATENCY < request[p])
          old_side++;
        if (first_sop + 2 * n > acknowledge[p])
          new_side++;
      end
      if (old_side == 0 || new_side == 0)
        fail($sformatf("pipe %0d: the CTRL write did not fall inside the stream (%0d packets before it, %0d after it)",
                       p, old_side, new_side));
      reg_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 12 - old_shift[p]), old_count);
      reg_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 12 - new_shift[p]), new_count);
      $display("pipe %0d: CTRL written in traffic, %0d packets left the pipe before its request and %0d followed its acknowledge; %0d of %0d counted with the old shift",
               p, old_side, new_side, old_count, PACKETS);
      if (old_count < old_side || new_count < new_side || old_count + new_count != PACKETS)
        fail($sformatf("pipe %0d: %0d packets counted with the old shift and %0d with the new, expected at least %0d and %0d of %0d",
                       p, old_count, new_count, old_side, new_side, PACKETS));
    end
  endtask

  // Table reads against a stream of lookups, one traced packet every two cycles. Every read
  // finds a free table slot within two cycles, so none may displace an update.
  task automatic table_reads_in_traffic();
    localparam int PACKETS = 400;
    bit [31:0] drops[4];
    longint stream_end;
    for (int p = 0; p < 4; p++)
      reg_read(pipe_address(p, REG_HIST_DROP), drops[p]);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < PACKETS; n++)
        tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, 2), tx.delay_in_bin(9)), 1);
    stream_end = cycle + 2 * PACKETS;
    core_cycles(20);
    for (int n = 0; n < 16; n++) begin
      // the reads arrive in both phases of the stream
      repeat (n % 3)
        reg_edge();
      pipe_check(n % 4, REG_TABLE + 'h100 * (n / 4 % 2) + spi_index(tx.spi_for(n % 4, n / 4)));
    end
    if (access_ack_cycle > stream_end)
      fail("the table reads ended after the stream of lookups");
    drain();
    for (int p = 0; p < 4; p++) begin
      check_read(pipe_address(p, REG_HIST_DROP), drops[p], $sformatf("pipe %0d HIST_DROP after table reads in traffic", p));
      check_read(pipe_address(p, REG_HIST + 16 * (16 * p + 2) + 9), 32'(model[p].hist.expected(16 * p + 2, 9)),
                 $sformatf("pipe %0d counter of the lookups that met table reads", p));
    end
  endtask

  // Clears started in different cycles, each after a nonzero word was loaded into the first
  // and the last address of every counter memory, which must read zero once the clear ends
  localparam int LAST_SET = 255;

  task automatic clear_edges();
    for (int round = 0; round < 3; round++) begin
      bit [31:0] busy;
      int polls;
      drain();
      for (int word = 0; word < 2; word++) begin
        fakeram_256x128_preload::address = word == 0 ? 8'd0 : 8'(LAST_SET);
        fakeram_256x128_preload::word = {4{32'h0001_0001 + 32'(round)}};
        fakeram_256x128_preload::requests++;
        core_cycles(2);
      end
      for (int p = 0; p < 4; p++) begin
        repeat (round + p)
          reg_edge();
        reg_write(pipe_address(p, REG_HIST_CLEAR), 32'h1);
        model[p].hist.clear_counts();
      end
      for (int p = 0; p < 4; p++) begin
        polls = 0;
        do begin
          reg_read(pipe_address(p, REG_HIST_CLEAR), busy);
          polls++;
        end while (busy !== 0 && polls < 100);
        if (busy !== 0)
          fail($sformatf("pipe %0d: HIST_CLEAR stays busy in clear %0d", p, round));
      end
      for (int p = 0; p < 4; p++) begin
        check_read(pipe_address(p, REG_HIST + 5 * round), 0, $sformatf("pipe %0d first word after clear %0d", p, round));
        check_read(pipe_address(p, REG_HIST + 16 * LAST_SET + 15 - 5 * round), 0,
                   $sformatf("pipe %0d last word after clear %0d", p, round));
      end
    end
  endtask

  task automatic test_histogram();
    configure_pipes();
    anchor_time();
    counter_carries();
    forwarded_slots();

    // every bin, and counts past two in one bin
    for (int p = 0; p < 4; p++)
      for (int bin = 0; bin < 16; bin++)
        repeat (bin < 4 ? 4 : 1) begin
          int delay;
          delay = bin == 0 ? $urandom_range(1) : bin == 15 ? 40000 : (1 << bin) + $urandom_range((1 << bin) - 1);
          tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, bin % 6), delay), 1);
        end

    // back-to-back traced packets without the idle cycle
    for (int n = 0; n < 3; n++) begin
      int second_delay;
      bit [23:0] second_spi;
      second_delay = n == 2 ? 20 : 300;
      second_spi = n == 1 ? tx.spi_for(1, 1) : tx.spi_for(1, 0);
      tx.send(1, tx.short_traced(1, 8, 0, tx.spi_for(1, 0), 300), 0);
      tx.send(1, tx.short_traced(1, 8, 0, second_spi, second_delay), 1);
      tx.send(1, tx.short_traced(1, 32, 0, tx.spi_for(1, 2), 5000), 0);
      tx.send(1, tx.short_traced(1, 32, 0, tx.spi_for(1, 2), 5000), 1);
      tx.idle(1, 3);
    end
    for (int p = 0; p < 4; p++)
      if (p != 1)
        for (int n = 0; n < 4; n++) begin
          tx.send(p, tx.short_traced(p, 12, 0, tx.spi_for(p, 3), 700), 0);
          tx.send(p, tx.short_traced(p, 12, 0, tx.spi_for(p, n % 2 == 0 ? 3 : 4), 600 + 1000 * n), 1);
        end

    // misses
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 3; n++)
        tx.send(p, tx.short_traced(p, 4, 0, 24'hC00000 + 24'(16 * p + n), 100), 1);
    drain();

    // a stored parity error, and an entry taken away
    pipe_write(2, REG_CTRL, 32'h7);
    load_entry(2, 1, 24'h5A5A01, 99);
    pipe_write(2, REG_CTRL, 32'h3);
    pipe_check(2, REG_TABLE_FLAGS + 'h100 + spi_index(24'h5A5A01));
    pipe_write(3, REG_TABLE_FLAGS + spi_index(tx.spi_for(3, 0)), 32'h0);
    pipe_check(3, REG_TABLE_FLAGS + spi_index(tx.spi_for(3, 0)));
    pipe_check(3, REG_TABLE + spi_index(tx.spi_for(3, 0)));
    for (int n = 0; n < 4; n++) begin
      tx.send(2, tx.short_traced(2, 8, 0, 24'h5A5A01, 100), 1);
      tx.send(3, tx.short_traced(3, 8, 0, tx.spi_for(3, 0), 100), 1);
    end
    drain();
    for (int p = 0; p < 4; p++)
      model[p].hist.settle();

    // clear with updates during it, then the same paths count from zero
    for (int p = 0; p < 4; p++) begin
      longint first;
      longint last;
      bit [31:0] busy;
      int polls;

      // the last write to each counter memory before the clear carries four nonzero bins
      for (int bin = 0; bin < 16; bin++)
        tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, 5), tx.delay_in_bin(bin)), 1);
      drain();

      reg_write(pipe_address(p, REG_HIST_CLEAR), 32'h1);
      first = access_req_cycle;
      last = access_ack_cycle;
      model[p].hist.clear_counts();
      model[p].clear_from = last;
      model[p].clear_to = first + 256 - 40;
      model[p].clear_loose_to = NEVER;
      for (int n = 0; n < 20; n++)
        tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, n % 4), 300 * n), 1);
      reg_read(pipe_address(p, REG_HIST_CLEAR), busy);
      if (access_ack_cycle < first + 200 && busy !== 1)
        fail($sformatf("pipe %0d: HIST_CLEAR reads %h during the clear", p, busy));
      polls = 0;
      do begin
        reg_read(pipe_address(p, REG_HIST_CLEAR), busy);
        polls++;
      end while (busy !== 0 && polls < 100);
      model[p].clear_loose_to = access_ack_cycle;
      drain();
      for (int n = 0; n < 6; n++)
        tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, n % 2), 5000 + 1000 * n), 1);
      drain();
    end
    clear_edges();

    // missing idle cycles on every counter memory of every pipe
    for (int p = 0; p < 4; p++)
      for (int memory = 0; memory < 4; memory++)
        for (int n = 0; n < 4; n++) begin
          int first_bin;
          int second_bin;
          first_bin = 4 * memory + $urandom_range(3);
          second_bin = n == 3 ? 4 * ((memory + 1) % 4) + $urandom_range(3) : 4 * memory + $urandom_range(3);
          tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, memory), tx.delay_in_bin(first_bin)), 0);
          tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, n == 1 ? memory + 1 : memory), tx.delay_in_bin(second_bin)),
                  n == 2 ? 0 : 1 + $urandom_range(2));
          if (n == 2)
            tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, memory), tx.delay_in_bin(first_bin)), 2);
        end
    drain();
    for (int p = 0; p < 4; p++)
      model[p].hist.settle();

    // binning off
    pipe_write(2, REG_CTRL, 32'h1);
    for (int n = 0; n < 6; n++)
      tx.send(2, tx.short_traced(2, 8, 0, tx.spi_for(2, n % 4), 300), 1);
    drain();
    pipe_write(2, REG_CTRL, 32'h3);

    // counter reads while the same words are updated
    for (int p = 0; p < 4; p++)
      model[p].hist.settle();
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 120; n++)
        tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, n % 3), 100 + 10 * (n % 8)), 1);
    for (int n = 0; n < 10; n++)
      read_in_traffic(3 - n % 2, REG_HIST + 16 * (16 * (3 - n % 2) + n % 3) + 6);
    drain();

    // reads of other words in a counter memory that updates keep busy, in the lanes that the
    // updates count, so that a read answered from the memory's last word shows
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 200; n++)
        tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, n % 3), 64 + $urandom_range(191)), 1);
    for (int n = 0; n < 8; n++)
      read_in_traffic(n % 4, REG_HIST + 16 * (16 * (n % 4) + 3 + n / 4) + 6 + $urandom_range(1));
    drain();
    table_reads_in_traffic();

    // bin shift
    for (int p = 1; p <= 2; p++)
      load_spare_entry(p, scale_spi(p), SCALE_SET);
    bin_scale_boundaries();
    bin_scale_in_traffic();
    ctrl_writes_meet_packets();
  endtask

  // CTRL between 0x51 (stamping, no binning, shift 5) and 0x23 (binning, shift 2) against one
  // stamped packet of 8,192 to 16,383 ns, in trials as for the other configuration writes.
  // Under 0x51 the packet is not binned and under 0x23 it counts in bin 11, never in bin 8,
  // which is the scale of one value under the enable of the other. Then CTRL between 0x01 and
  // 0x02 while stamped packets stream: no packet is both stamped and binned under either.
  localparam int CONFIG_SET = 230;

  task automatic ctrl_writes_meet_packets();
    localparam int P = 1;
    bit [23:0] spi;
    bit [31:0] values[2];
    bit [31:0] count_before[2];
    bit [31:0] count_after[2];
    int scale_bins[2];
    int stream_set;
    bit [31:0] stream_before;
    spi = {8'hC3, 8'h3C, 8'(P)};
    load_spare_entry(P, spi, CONFIG_SET);
    values = '{32'h51, 32'h23};
    scale_bins = '{8, 11};
    drain();
    pipe_write(P, REG_CTRL, values[0]);
    model[P].bins_by_bench = 1;
    foreach (scale_bins[i])
      reg_read(pipe_address(P, REG_HIST + 16 * CONFIG_SET + scale_bins[i]), count_after[i]);
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      bit [31:0] value;
      int delay;
      int lead;
      count_before = count_after;
      value = values[(trial + 1) % 2];
      lead = trial / 2;
      delay = 8192 + 64 + $urandom_range(8191 - 128);
      write_meets_packet(P, REG_CTRL, value, tx.short_traced(P, 8, 0, spi, delay), lead, delay);
      drain();
      foreach (scale_bins[i]) begin
        reg_read(pipe_address(P, REG_HIST + 16 * CONFIG_SET + scale_bins[i]), count_after[i]);
        model[P].hist.preload(CONFIG_SET, scale_bins[i], count_after[i]);
      end
      if (count_after[0] != count_before[0] || count_after[1] - count_before[1] > 1)
        fail($sformatf("pipe %0d: CTRL written %h in a packet (lead %0d): bin 8 counted %0d and bin 11 %0d, expected no count or one in bin 11",
                       P, value, lead, count_after[0] - count_before[0], count_after[1] - count_before[1]));
    end
    model[P].bins_by_bench = 0;
    sweep_check($sformatf("pipe %0d CTRL written in packets", P), SWEEP_TRIALS);

    stream_set = 16 * P + 2;
    reg_read(pipe_address(P, REG_HIST + 16 * stream_set + 9), stream_before);
    pipe_write(P, REG_CTRL, 32'h01);
    for (int n = 0; n < 600; n++)
      tx.send(P, tx.short_traced(P, 8, 0, tx.spi_for(P, 2), tx.delay_in_bin(9)), 1);
    core_cycles(20);
    for (int n = 0; n < 8; n++) begin
      // the next write waits until every packet that met this one has left
      pipe_write(P, REG_CTRL, n % 2 == 0 ? 32'h02 : 32'h01);
      core_cycles(LATENCY + 4 + n % 3);
    end
    if (tx.plan[P].size() == 0)
      fail("the CTRL writes outlasted the stream of stamped packets");
    drain();
    check_read(pipe_address(P, REG_HIST + 16 * stream_set + 9), stream_before,
               $sformatf("pipe %0d bin 9 of set %0d after CTRL flips between 0x01 and 0x02", P, stream_set));
    pipe_write(P, REG_CTRL, 32'h03);
  endtask

  task automatic test_framing();
    configure_pipes();
    anchor_time();
    for (int p = 0; p < 4; p++) begin
      tx.send_with_gap(p, tx.untraced(p, 300), 1, 0);
      tx.send(p, tx.untraced(p, 100), 0);
      tx.send_with_gap(p, tx.untraced(p, 1000), 5, 2);
      tx.stray(p, 0);
      tx.send(p, tx.untraced(p, 64), 0);
      tx.stray(p, 1);
      tx.idle(p, 1);
      tx.send_cut(p, tx.untraced(p, 400), 3);
      tx.send(p, tx.untraced(p, 150), 0);
      tx.send_cut(p, tx.untraced(p, 400), 1);
      tx.send(p, tx.untraced(p, 70), 1);
      tx.send(p, tx.short_traced(p, 32, 0, tx.spi_for(p, 1), 100), 0);
      tx.send(p, tx.untraced(p, 90), 0);
      tx.send(p, tx.short_traced(p, 4, 0, tx.spi_for(p, 1), 100), 0);
      tx.send(p, tx.untraced(p, 90), 0);
      tx.offer_plan(p, tx.plan_for(p, 120, 16), 0);
      tx.plan[p].delete(tx.plan[p].size() - 1);
      tx.plan_packet[p].delete(tx.plan_packet[p].size() - 1);
      tx.stray(p, 0);
      tx.idle(p, 2);
      tx.send(p, tx.short_traced(p, 24, 1, tx.spi_for(p, 2), 100), 0);
      tx.send(p, tx.short_traced(p, 24, 1, tx.spi_for(p, 2), 100), 1);
      tx.send_with_gap(p, tx.untraced(p, 128), 1, 0);
      tx.random_mix(p, p == 1 ? 20 : 8);
    end
  endtask

  // the snapshot after a load fits the loaded value some cycles on
  task automatic check_load(tod_t loaded, longint command_first, longint command_last);
    bit [31:0] ns;
    bit [31:0] sec_lo;
    bit [31:0] sec_hi;
    bit [31:0] frac;
    longint first;
    longint last;
    bit found;
    reg_read({3'd0, 13'(REG_TOD_NS)}, ns);
    first = access_req_cycle;
    last = access_ack_cycle;
    reg_read({3'd0, 13'(REG_TOD_SEC_LO)}, sec_lo);
    reg_read({3'd0, 13'(REG_TOD_SEC_HI)}, sec_hi);
    reg_read({3'd0, 13'(REG_TOD_FRAC)}, frac);
    found = 0;
    for (longint n = first - command_last - 3; n <= last - command_first + 3; n++)
      if (n >= 0 && tod_advance(loaded, tod.inc_ns, tod.inc_frac, n) == {sec_hi[15:0], sec_lo, ns[29:0], frac})
        found = 1;
    if (!found)
      fail($sformatf("snapshot %0d.%09d after a load of %0d.%09d", {sec_hi[15:0], sec_lo}, ns, loaded.sec, loaded.ns));
  endtask

  task automatic check_adjust(bit [31:0] adjust);
    bit [31:0] ns;
    bit [31:0] sec_lo;
    bit [31:0] sec_hi;
    bit [31:0] frac;
    longint first;
    longint last;
    bit found;
    reg_read({3'd0, 13'(REG_TOD_NS)}, ns);
    first = access_req_cycle;
    last = access_ack_cycle;
    reg_read({3'd0, 13'(REG_TOD_SEC_LO)}, sec_lo);
    reg_read({3'd0, 13'(REG_TOD_SEC_HI)}, sec_hi);
    reg_read({3'd0, 13'(REG_TOD_FRAC)}, frac);
    found = 0;
    for (longint c = first - 3; c <= last + 3; c++)
      if (tod_adjust(tod.at(c), adjust) == {sec_hi[15:0], sec_lo, ns[29:0], frac})
        found = 1;
    if (!found)
      fail($sformatf("snapshot %0d.%09d after an adjust of %0d ns", {sec_hi[15:0], sec_lo}, ns, int'(adjust)));
  endtask

  task automatic timed_traffic(int packets);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < packets; n++) begin
        option_plan o;
        o = tx.plan_for(p, n % 5 == 0 ? 150 : 48, n % 2 == 0 ? 12 : 20);
        o.trace_type = n % 2 == 0 ? 24'h380000 : 24'hF80000;
        tx.offer_plan(p, o, $urandom_range(4));
      end
    drain();
  endtask

  task automatic test_time();
    tod_t loaded;
    configure_pipes();
    anchor_time();
    timed_traffic(20);
    check_snapshot();

    // adjusts that wrap the second at the reset increment, whose fraction carries in most cycles
    for (int i = 0; i < 6; i++) begin
      int amount;
      int now;
      now = int'(tod.at(cycle).ns);
      if (now < 100_000_000)
        amount = -now - 1_000_000 - int'($urandom_range(900_000_000 - now));
      else
        amount = 1_000_000_000 - now + 1_000_000 + int'($urandom_range(now - 2_000_000));
      spine_write(REG_ADJ_NS, 32'(amount));
      spine_write(REG_TOD_CMD, 32'h2);
      check_adjust(32'(amount));
      tod.forget();
      anchor_time();
    end
    timed_traffic(4);

    // another increment
    drain();
    tod.forget();
    spine_write(REG_INC_NS, 32'h2);
    spine_write(REG_INC_FRAC, 32'h4000_0001);
    spine_check(REG_INC_NS);
    spine_check(REG_INC_FRAC);
    anchor_time();
    timed_traffic(10);

    // load near the end of a second whose low word is about to carry
    spine_write(REG_SET_SEC_LO, 32'hFFFF_FFFF);
    spine_write(REG_SET_SEC_HI, 32'hFFFF_0012);
    spine_write(REG_SET_NS, 32'hC000_0000 | 32'd999_999_000);
    spine_write(REG_SET_FRAC, 32'h1234_5678);
    for (int a = REG_SET_SEC_LO; a <= REG_SET_FRAC; a++)
      spine_check(a);
    loaded = {16'h0012, 32'hFFFF_FFFF, 30'd999_999_000, 32'h1234_5678};
    tod.forget();
    spine_write(REG_TOD_CMD, 32'h1);
    check_load(loaded, access_req_cycle, access_ack_cycle);
    anchor_time();
    timed_traffic(40);
    check_snapshot();

    // adjust forward and back across the second
    for (int i = 0; i < 4; i++) begin
      int amounts[4];
      amounts = '{600_000_000, -700_000_000, 999_999_999, -999_999_999};
      spine_write(REG_ADJ_NS, 32'(amounts[i]));
      spine_check(REG_ADJ_NS);
      spine_write(REG_TOD_CMD, 32'h2);
      check_adjust(32'(amounts[i]));
      tod.forget();
      anchor_time();
      timed_traffic(4);
    end

    // load and adjust together: the load wins
    loaded = {16'h0000, 32'd77, 30'd5_000, 32'h1234_5678};
    spine_write(REG_SET_SEC_LO, 32'd77);
    spine_write(REG_SET_SEC_HI, 32'h0);
    spine_write(REG_SET_NS, 32'd5_000);
    tod.forget();
    spine_write(REG_TOD_CMD, 32'h3);
    check_load(loaded, access_req_cycle, access_ack_cycle);
    anchor_time();
    timed_traffic(6);
  endtask

  // core reset alone in mid-traffic, then an access in the first register cycle after it
  task automatic test_core_reset();
    bit [31:0] value;
    bit acked;
    configure_pipes();
    for (int p = 0; p < 4; p++)
      pipe_write(p, REG_CTRL, 32'h73);
    anchor_time();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 40);
    core_cycles(300 + $urandom_range(200));

    @(posedge reg_clk);
    #($urandom_range(3900) * 1ps);
    core_rst_n = 0;
    core_down();
    tx.clear_plans();
    tail_mode = '{1, 1, 1, 1};
    fork
      #(RESET_MIN_NS * 1ns);
      begin
        repeat (2)
          reg_edge();
        rejected_access(2, REG_NODE_ID, "pipe access during core reset");
        status_check(32'h103, "status during core reset");
      end
    join
    core_rst_n = 1;
    core_up(0, edges);

    // STATUS.core_reset still reads 1 at the first reg_clk edge, so the access is refused
    reg_access(0, pipe_address(1, REG_MATCH), 0, value, acked, 0, 1);
    if (!acked || value !== 0)
      fail($sformatf("first access after core reset: acknowledged %0d, data %h, expected a refusal", acked, value));
    reg_read({3'd0, 13'(REG_STATUS)}, value);
    if (value[8] !== 1'b1)
      fail("REJECTED cleared");
    core_cycles(80);
    tail_mode = '{0, 0, 0, 0};
    spine_write(REG_STATUS, 32'h100);
    rejected_model = 0;
    wait_core_ready();
    for (int p = 0; p < 4; p++) begin
      check_read(pipe_address(p, REG_PKT_IN), 0, "PKT_IN after core reset");
      check_read(pipe_address(p, REG_CTRL), 32'h3, "CTRL after core reset");
    end
    configure_pipes();
    anchor_time();

    // 200 to 250 ns is bin 7 at shift 0 and bin 0 at the shift 7 written before the reset
    for (int p = 0; p < 4; p++)
      tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, 0), 200 + $urandom_range(50)), 1);
    drain();
    for (int p = 0; p < 4; p++)
      check_read(pipe_address(p, REG_HIST + 16 * (16 * p) + 7), 1, $sformatf("pipe %0d bin 7 after core reset", p));
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 15);
    drain();

    for (int round = 0; round < 6; round++)
      reset_round(round);
    configure_pipes();
    anchor_time();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 10);
  endtask

  task automatic wait_inputs_sent();
    bit busy;
    do begin
      @(posedge core_clk_out);
      #(0.2ns);
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (tx.plan[p].size() != 0)
          busy = 1;
    end while (busy);
  endtask

  // Input beats from the cycle after the release. The pipes drop a packet captured at the
  // thirteenth edge and take one captured at the fifteenth. The fourteenth may go either way,
  // so it carries no sop.
  function automatic void release_plan(int p);
    if (p % 2 == 0) begin
      for (int n = 0; n < 11; n++)
        if (n == 5)
          tx.send(p, tx.untraced(p, 40 + $urandom_range(24)), 0);
        else
          tx.stray(p, n == 8);
      tx.send(p, tx.untraced(p, 40 + $urandom_range(24)), 1);
    end else begin
      tx.idle(p, 10);
      tx.send(p, tx.untraced(p, 140 + $urandom_range(40)), 0);
    end
    tx.send(p, tx.untraced(p, 40 + $urandom_range(24)), 0);
    tx.send(p, tx.untraced(p, 60 + $urandom_range(200)), 0);
    tx.send(p, tx.untraced(p, 40 + $urandom_range(24)), 1);
  endfunction

  // core reset at the minimum length from back-to-back traffic, then writes in the first cycle
  // after the spine's or the pipes' release (rounds 0 to 3) and STATUS reads (rounds 4 and 5)
  task automatic reset_round(int round);
    bit [31:0] value;
    bit [31:0] written;
    bit acked;
    bit pipe_target;
    longint rise_edge;
    realtime issued;
    realtime answer_ns;
    int padding;
    int pipe;
    bit [15:0] address;
    bit [31:0] status;
    bit refused;
    longint taken;
    string what;

    pipe_write(round % 4, REG_CTRL, {25'd0, 3'(round + 1), 4'h3});
    padding = $urandom_range(34);
    for (int p = 0; p < 4; p++)
      while (tx.plan[p].size() < 30 + padding)
        tx.send(p, tx.untraced(p, 60 + $urandom_range(120)), 0);
    wait_inputs_sent();
    repeat ($urandom_range(4))
      @(posedge core_clk_out);
    @(posedge core_clk_out);
    #(0.3ns);
    core_rst_n = 0;
    core_down();
    #(RESET_MIN_NS * 1ns);
    for (int p = 0; p < 4; p++)
      if (entry_beats[p] != PIPE_ENTRY_EDGE - 1)
        fail($sformatf("pipe %0d: %0d matching beats in the %0d output cycles after core_rst_n fell, expected one in each", p,
                       entry_beats[p], PIPE_ENTRY_EDGE - 1));

    rise_edge = edges;
    for (int p = 0; p < 4; p++)
      release_plan(p);
    core_rst_n = 1;
    core_up(0, rise_edge);

    // reg_clk edges up to the pipes' release
    release_edge = rise_edge + PIPE_RELEASE_EDGE;
    fork
      begin
        wait (edges >= release_edge);
        release_reg_edge = reg_edges;
      end
    join_none

    // STATUS.core_reset clears at the second reg_clk edge after the pipes' release, so an access
    // taken at the first is refused, one taken at the second may go either way and one taken
    // later is performed
    pipe = round % 4;
    if (round < 4) begin
      pipe_target = round % 2 == 0;
      wait (edges >= rise_edge + (round < 2 ? SPINE_RELEASE_EDGE : PIPE_RELEASE_EDGE));
      #(0.3ns);
      if (pipe_target) begin
        address = pipe_address(pipe, REG_NODE_ID);
        written = 24'($urandom_range(24'hFFFFFF, 1));
      end else begin
        address = {3'd0, 13'(REG_SET_NS)};
        written = $urandom_range(999_999_999, 1);
      end
      issued = $realtime;
      reg_access(1, address, written, value, acked, 1, 1);
      answer_ns = access_ack_time - issued;
      taken = access_first_edge - release_reg_edge;
      what = $sformatf("%s written in the first cycle after the %s release (taken at reg_clk edge %0d after the pipes' release)",
                       pipe_target ? "NODE_ID" : "SET_NS", round < 2 ? "spine's" : "pipes'", taken);
      reg_read({3'd0, 13'(REG_STATUS)}, status);
      refused = status[8];
      if (refused)
        $display("%s: refused", what);
      else
        $display("%s: performed", what);
      if (!acked || value !== 0)
        fail($sformatf("%s: acknowledged %0d with data %h", what, acked, value));
      else if (refused && answer_ns > 12.5ns)
        fail($sformatf("%s: refused after %0.1f ns, not at once", what, answer_ns));
      else if (taken <= 1 && !refused)
        fail($sformatf("%s: performed while STATUS.core_reset still read 1", what));
      else if (taken >= 3 && refused)
        fail($sformatf("%s: refused after STATUS.core_reset had cleared", what));
      if ((status & ~32'h100) !== 32'h001)
        fail($sformatf("STATUS %h after the %s", status, what));
      rejected_model = refused;
      check_read(address, refused ? 32'h0 : written, what);
      if (pipe_target) begin
        pipe_write(pipe, REG_NODE_ID, written);
        pipe_check(pipe, REG_NODE_ID);
      end else begin
        spine_write(REG_SET_NS, written);
        spine_check(REG_SET_NS);
      end
    end else begin
      wait (edges >= rise_edge + PIPE_RELEASE_EDGE);
      #(0.3ns);
      if (round == 5)
        repeat (2)
          reg_edge();
      reg_access(0, {3'd0, 13'(REG_STATUS)}, 0, value, acked, 0, 1);
      taken = access_first_edge - release_reg_edge;
      if (!acked || (value & ~32'h002) !== {23'h0, rejected_model, 8'h01} || (taken <= 1 && value[1] !== 1'b1) ||
          (taken >= 3 && value[1] !== 1'b0))
        fail($sformatf("STATUS taken at reg_clk edge %0d after the pipes' release: acknowledged %0d, data %h", taken, acked,
                       value));
    end

    if (rejected_model) begin
      spine_write(REG_STATUS, 32'h100);
      rejected_model = 0;
    end
    wait_core_ready();
    pipe_check(round % 4, REG_CTRL);
    drain();
  endtask

  // register reset alone, in mid-traffic and in mid-access, with the core domain untouched
  task automatic test_reg_reset();
    bit [31:0] value;
    bit acked;
    longint cycle_at_reset;
    configure_pipes();
    pipe_write(2, REG_MATCH, 24'h02ABCD);
    for (int p = 0; p < 4; p++)
      pipe_write(p, REG_CTRL, {25'd0, 3'(2 * p + 1), 4'h3});
    spine_write(REG_SET_SEC_LO, $urandom);
    spine_write(REG_SET_NS, 32'd123_456_789);
    spine_write(REG_ADJ_NS, 32'(-5_000));
    anchor_time();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 40);
    core_cycles(200);
    fork
      begin
        reg_access(0, pipe_address(2, REG_MATCH), 0, value, acked);
        if (acked && value !== 32'h02ABCD)
          fail($sformatf("read cut by reg reset returned %h", value));
      end
      begin
        repeat (2 + $urandom_range(3))
          @(posedge reg_clk);
        #($urandom_range(3900) * 1ps);
        reg_rst_n = 0;
        reset_fell = $realtime;
        reg_abort = 1;
        cycle_at_reset = cycle;
        pll_ctrl_model = PLL_CTRL_RESET;
        rejected_model = 0;
      end
    join
    hold_reset();
    if (cycle - cycle_at_reset < 60)
      fail($sformatf("core clock stopped during a register reset: %0d core cycles", cycle - cycle_at_reset));
    reg_rst_n = 1;
    reg_abort = 0;
    reg_access(0, pipe_address(2, REG_MATCH), 0, value, acked, 0, 1);
    if (!acked || value !== 32'h02ABCD)
      fail($sformatf("pipe read in the first cycle after reg reset: acknowledged %0d, data %h", acked, value));
    status_check(32'h001, "status after a register reset");
    spine_check(REG_PLL_CTRL);
    for (int a = REG_INC_NS; a <= REG_ADJ_NS; a++)
      spine_check(a);
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 20);

    // pipe writes cut by a register reset
    drain();
    for (int n = 0; n < 4; n++)
      cut_write(n);
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 10);
  endtask

  task automatic cut_write(int n);
    bit [31:0] value;
    bit [31:0] written;
    bit acked;
    bit performed;
    realtime fall_after;
    status_check(32'h001, "status before a write cut by a register reset");
    written = 24'(model[3].node_id + 24'h010101);
    fall_after = (n < 2 ? $urandom_range(300, 7400) : $urandom_range(8200, 11400)) * 1ps;
    fork
      reg_access(1, pipe_address(3, REG_NODE_ID), written, value, acked);
      begin
        wait (reg_req === 1'b1);
        #(fall_after);
        reg_rst_n = 0;
        reset_fell = $realtime;
        reg_abort = 1;
        pll_ctrl_model = PLL_CTRL_RESET;
      end
    join
    hold_reset();
    reg_rst_n = 1;
    reg_abort = 0;
    // the request is raised 0.2 ns after a reg_clk edge, so edge e+1 follows it by 7.8 ns
    performed = fall_after > 7.8ns;
    $display("pipe write cut by a register reset %0.1f ns after its request, %0s", fall_after,
             performed ? "after its crossing started" : "before its crossing started");
    if (acked)
      fail("write cut by a register reset was acknowledged");
    if (performed)
      model[3].write_register(REG_NODE_ID, written);
    reg_read(pipe_address(3, REG_NODE_ID), value);
    if (value !== 32'(model[3].node_id))
      fail($sformatf("NODE_ID %h after a write cut %0.1f ns after its request, expected %h (%s)", value, fall_after,
                     model[3].node_id, performed ? "performed" : "not performed"));
    status_check(32'h001, "status after a write cut by a register reset");
  endtask

  // both resets at the minimum length from a state that traffic and software left
  task automatic test_both_resets();
    bit [31:0] value;
    bit acked;
    longint cycle_at_reset;
    configure_pipes();
    for (int p = 0; p < 4; p++) begin
      pipe_write(p, REG_CTRL, $urandom);
      pipe_write(p, REG_MATCH, 24'h010000 | 24'($urandom_range(1)));
      load_entry(p, $urandom_range(1), 24'($urandom), $urandom_range(255));
    end
    spine_write(REG_INC_NS, $urandom_range(255));
    spine_write(REG_SET_NS, $urandom);
    spine_write(REG_ADJ_NS, $urandom);
    spine_write(REG_TOD_CMD, 32'h3);
    tod.forget();
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 30; n++)
        tx.send(p, tx.untraced(p, 60 + $urandom_range(400)), $urandom_range(1));
    core_cycles(100 + $urandom_range(300));
    fork
      begin
        reg_access(0, pipe_address($urandom_range(3), REG_NODE_ID), 0, value, acked);
      end
      begin
        repeat ($urandom_range(4))
          @(posedge reg_clk);
        #($urandom_range(3900) * 1ps);
        reg_rst_n = 0;
        core_rst_n = 0;
        reset_fell = $realtime;
        reg_abort = 1;
        cycle_at_reset = cycle;
        core_down();
        tx.clear_plans();
        pll_ctrl_model = PLL_CTRL_RESET;
        rejected_model = 0;
      end
    join
    hold_reset();
    if (cycle - cycle_at_reset < 60)
      fail($sformatf("core clock stopped during both resets: %0d core cycles", cycle - cycle_at_reset));
    reg_rst_n = 1;
    core_rst_n = 1;
    reg_abort = 0;
    core_up(0, edges);

    // served from the third reg_clk edge, while STATUS.core_reset still reads 1
    reg_access(0, pipe_address(0, REG_CTRL), 0, value, acked, 0, 1);
    if (!acked || value !== 0)
      fail($sformatf("access in the first cycle after both resets: acknowledged %0d, data %h, expected a refusal", acked,
                     value));
    rejected_model = 1;
    spine_check(REG_PLL_CTRL);
    wait_core_ready();
    spine_write(REG_STATUS, 32'h100);
    for (int p = 0; p < 4; p++) begin
      for (int a = REG_CTRL; a <= REG_HIST_DROP; a++)
        pipe_check(p, a);
      for (int n = 0; n < 4; n++)
        pipe_check(p, REG_TABLE + $urandom_range('h1FF));
    end
    for (int a = REG_INC_NS; a <= REG_ADJ_NS; a++)
      spine_check(a);
    configure_pipes();
    anchor_time();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 15);
  endtask

  // each reset kind in each core cycle of a pipe read, then an access at once
  // kind 0 is core_rst_n alone, 1 is reg_rst_n alone and 2 is both together
  task automatic crossing_case(int kind, int offset);
    bit [31:0] value;
    bit [31:0] first_value;
    bit acked;
    bit first_acked;
    bit in_flight_done;
    bit in_flight_refused;
    bit first_refused;
    longint cycle_at_reset;
    in_flight_done = 0;
    first_acked = 0;
    first_value = 0;
    fork
      begin
        reg_access(0, pipe_address(2, REG_MATCH), 0, value, acked);
        in_flight_done = 1;
      end
      begin
        wait (reg_req === 1'b1);
        repeat (offset)
          @(posedge core_clk_out);
        #(0.3ns);
        cycle_at_reset = cycle;
        reset_fell = $realtime;
        if (kind != 0) begin
          reg_rst_n = 0;
          reg_abort = 1;
          pll_ctrl_model = PLL_CTRL_RESET;
          rejected_model = 0;
        end
        if (kind != 1) begin
          core_rst_n = 0;
          core_down();
        end
        hold_reset();
        if (cycle - cycle_at_reset < 60)
          fail($sformatf("core clock stopped during reset kind %0d at offset %0d: %0d core cycles", kind, offset,
                         cycle - cycle_at_reset));
        reg_rst_n = 1;
        core_rst_n = 1;
        reg_abort = 0;
        if (kind != 1)
          core_up(0, edges);
        if (kind == 0 && !in_flight_done)
          fail($sformatf("read in flight at core reset (offset %0d) still open when the reset ended", offset));
        reg_access(0, pipe_address(2, REG_MATCH), 0, first_value, first_acked, 0, 1);
      end
    join

    in_flight_refused = 0;
    if (kind == 0) begin
      if (!acked)
        fail($sformatf("read in flight at core reset (offset %0d) never acknowledged", offset));
      else if (value === 0)
        in_flight_refused = 1;
      else if (value !== 32'h02ABCD)
        fail($sformatf("read in flight at core reset (offset %0d) returned %h", offset, value));
    end else if (acked && value !== 32'h02ABCD)
      fail($sformatf("read in flight at reset kind %0d (offset %0d) returned %h", kind, offset, value));

    if (kind == 1) begin
      first_refused = 0;
      if (!first_acked || first_value !== 32'h02ABCD)
        fail($sformatf("first read after reg reset (offset %0d): acknowledged %0d, data %h", offset, first_acked,
                       first_value));
    end else begin
      // STATUS.core_reset still reads 1 when the first access is sampled
      first_refused = 1;
      if (!first_acked || first_value !== 0)
        fail($sformatf("first read after reset kind %0d (offset %0d): acknowledged %0d, data %h, expected a refusal", kind,
                       offset, first_acked, first_value));
    end
    // core_reset may still read 1 here after a core reset
    reg_read({3'd0, 13'(REG_STATUS)}, value);
    if ((value & ~32'h002) !== {23'h0, in_flight_refused || first_refused, 8'h01} || (kind == 1 && value[1] !== 1'b0))
      fail($sformatf("STATUS %h after reset kind %0d at offset %0d, accesses refused: %0d and %0d", value, kind, offset,
                     in_flight_refused, first_refused));
    rejected_model = value[8];
    spine_check(REG_PLL_CTRL);
    wait_core_ready_light();
    check_read(pipe_address(2, REG_MATCH), kind == 1 ? 32'h02ABCD : 32'(MATCH_RESET), "MATCH after the reset");
    pipe_write(2, REG_MATCH, 24'h02ABCD);
    if (rejected_model) begin
      spine_write(REG_STATUS, 32'h100);
      rejected_model = 0;
    end
  endtask

  task automatic wait_core_ready_light();
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read({3'd0, 13'(REG_STATUS)}, value);
      polls++;
    end while ((value[0] !== 1'b1 || value[1] !== 1'b0) && polls < 400);
    if (polls >= 400)
      fail("the core did not leave reset");
    core_ok = 1;
  endtask

  task automatic test_crossing_resets();
    bit [31:0] value;
    int span;
    pipe_write(2, REG_MATCH, 24'h02ABCD);
    reg_read(pipe_address(2, REG_MATCH), value);
    span = int'(access_ack_cycle - access_req_cycle) + 6;
    $display("a pipe read takes %0d core cycles", span - 6);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= span; offset++)
        crossing_case(kind, offset);
    wait_core_ready();
    configure_pipes();
    anchor_time();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 10);
  endtask

  task automatic test_pll();
    bit [31:0] value;
    bit acked;
    configure_pipes();
    pipe_write(1, REG_CTRL, 32'h53);
    anchor_time();

    // software turns the PLL off in mid-traffic, and it stays off
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 20);
    core_cycles(150);
    spine_write(REG_PLL_CTRL, 32'h50);
    clock_stopped = 1;
    resume_margin = 70;
    core_down();
    tx.clear_plans();
    rejected_access(3, REG_CTRL, "pipe access with the PLL off");
    status_check(32'h102, "status with the PLL off");
    spine_check(REG_PLL_CTRL);
    repeat (40)
      reg_edge();
    status_check(32'h102, "status 160 ns after the PLL was turned off");
    spine_write(REG_PLL_CTRL, 32'h71);
    wait_core_ready();
    spine_write(REG_STATUS, 32'h100);
    status_check(32'h001, "status after relock");
    check_read(pipe_address(1, REG_CTRL), 32'h3, "CTRL after relock");
    configure_pipes();
    pipe_write(1, REG_MATCH, 24'h020001);
    anchor_time();

    // a register reset while software holds the PLL off turns it on again
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 10);
    core_cycles(100);
    spine_write(REG_PLL_CTRL, 32'h30);
    clock_stopped = 1;
    core_down();
    tx.clear_plans();
    rejected_access(2, REG_MATCH, "pipe access with the PLL off");
    reg_edge();
    reg_rst_n = 0;
    pll_reset_started();
    pll_ctrl_model = PLL_CTRL_RESET;
    rejected_model = 0;
    repeat (16)
      reg_edge();
    reg_rst_n = 1;
    reg_access(0, {3'd0, 13'(REG_STATUS)}, 0, value, acked, 0, 1);
    if (!acked || value !== 32'h002 && access_ack_time < lock_not_before)
      fail($sformatf("STATUS in the first cycle after a register reset with the PLL off: acknowledged %0d, data %h",
                     acked, value));
    reg_read(pipe_address(0, REG_CTRL), value);
    if (value !== 0 && access_ack_time < lock_not_before)
      fail($sformatf("pipe access while the PLL locks after a register reset returned %h", value));
    rejected_model = value === 0;
    locking_status_check("status while the PLL locks after a register reset");
    spine_check(REG_PLL_CTRL);
    wait_core_ready();
    spine_write(REG_STATUS, 32'h100);
    check_read(pipe_address(1, REG_MATCH), MATCH_RESET, "MATCH after the register reset restarted the PLL");
    configure_pipes();
    pipe_write(1, REG_MATCH, 24'h020001);
    anchor_time();

    // the reference stops while a pipe read is in flight
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 20);
    core_cycles(100);
    fork
      reg_access(0, pipe_address(1, REG_MATCH), 0, value, acked);
      begin
        wait (reg_req === 1'b1);
        repeat ($urandom_range(6, 2))
          @(posedge core_clk_out);
        ref_running = 0;
        // the PLL finishes its burst of seven cycles and drops lock within one and a half
        // reference periods, so the core clock is only known to be stopped after that
        #(12ns);
        clock_stopped = 1;
        core_down();
        tx.clear_plans();
      end
    join
    if (!acked)
      fail("read in flight when the reference stopped was never acknowledged");
    else if (value !== 32'h020001 && value !== 0)
      fail($sformatf("read in flight when the reference stopped returned %h", value));
    rejected_model = value === 0;
    spine_write(REG_PLL_CTRL, 32'hA0);
    spine_check(REG_PLL_CTRL);
    rejected_access(0, REG_NODE_ID, "pipe access with the reference stopped");
    reg_read({3'd0, 13'(REG_STATUS)}, value);
    if (value[0] !== 1'b0 || value[8] !== 1'b1)
      fail($sformatf("status %h with the reference stopped", value));
    ref_running = 1;
    repeat (40)
      reg_edge();
    status_check(32'h102, "status with the reference back and the PLL off");
    spine_write(REG_PLL_CTRL, 32'hA1);
    wait_core_ready();
    spine_write(REG_STATUS, 32'h100);
    rejected_model = 0;
    check_read(pipe_address(1, REG_MATCH), MATCH_RESET, "MATCH after relock");
    configure_pipes();
    anchor_time();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, 15);
  endtask

  // The event counters count past 2^17, which no other run reaches and no register can load.
  // Short traced packets whose record needs a second beat are sent back to back, against the
  // scheduler's idle rule, so that every packet counts in PKT_IN, PKT_TRACED and SPILL_DROP,
  // and its path, which no table holds, in HIST_MISS or HIST_DROP. The final check reads them.
  // One pipe carries it to keep the run short: W1, the copy that the partition's own runs
  // replace with its netlist or a mutant.
  localparam int COUNTER_PACKETS = (1 << 17) + 64;
  localparam int COUNTER_PIPE = 1;
  localparam int counter_floor[3] = '{REG_PKT_IN, REG_PKT_TRACED, REG_SPILL_DROP};

  function automatic bit [23:0] unknown_spi(int p);
    return {8'hE5, 8'(p), 8'h71};
  endfunction

  task automatic test_counters();
    int sent;
    configure_pipes();
    anchor_time();
    sent = 0;
    while (sent < COUNTER_PACKETS) begin
      int chunk;
      chunk = COUNTER_PACKETS - sent < 4096 ? COUNTER_PACKETS - sent : 4096;
      for (int n = 0; n < chunk; n++)
        tx.send(COUNTER_PIPE, tx.short_traced(COUNTER_PIPE, 32, 0, unknown_spi(COUNTER_PIPE), tx.random_delay()), 0);
      drain();
      sent += chunk;
    end
    foreach (counter_floor[i])
      if (model[COUNTER_PIPE].counter[counter_floor[i]] <= (1 << 17))
        fail($sformatf("pipe %0d: the model counted only %0d at %h, not past 2^17", COUNTER_PIPE,
                       model[COUNTER_PIPE].counter[counter_floor[i]], counter_floor[i]));
  endtask

  task automatic test_scan_clock();
    configure_pipes();
    anchor_time();
    for (int p = 0; p < 4; p++)
      tx.random_mix(p, p == 1 ? 20 : 8);
  endtask

  initial begin
    longint limit_ns;
    tod = new();
    for (int p = 0; p < 4; p++)
      model[p] = new(p, tod);
    tx = new(model, tod);
    void'($value$plusargs("test=%s", test_name));
    limit_ns = 400_000;
    fork
      begin
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    if (test_name == "scan_clock")
      scan_mode = 1;
    power_on();
    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "histogram": test_histogram();
      "framing": test_framing();
      "time": test_time();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "crossing_resets": test_crossing_resets();
      "pll": test_pll();
      "scan_clock": test_scan_clock();
      "counters": test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_check();
    if (test_name == "workload")
      print_figures();
    $display("%s: %0d core cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
