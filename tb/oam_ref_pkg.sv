package oam_ref_pkg;

  localparam int LATENCY = 11;
  localparam int WINDOW_BYTES = 128;
  localparam int NSH_ETHERTYPE = 16'h894F;
  localparam longint NS_PER_SEC = 64'd1000000000;
  localparam bit [31:0] INC_FRAC_RESET = 32'hEA0EA0EA;
  localparam bit [23:0] MATCH_RESET = 24'h010000;
  localparam longint unsigned COUNTER_MAX = 64'hFFFF_FFFF;
  localparam bit [31:0] PLL_CTRL_RESET = 32'h00000001;

  // pipe register addresses
  localparam int REG_CTRL = 'h000;
  localparam int REG_NODE_ID = 'h001;
  localparam int REG_NODE_ID_WIDE_HI = 'h002;
  localparam int REG_NODE_ID_WIDE_LO = 'h003;
  localparam int REG_IF_ID = 'h004;
  localparam int REG_MATCH = 'h005;
  localparam int REG_HIST_CLEAR = 'h006;
  localparam int REG_PKT_IN = 'h008;
  localparam int REG_PKT_TRACED = 'h009;
  localparam int REG_OPT_LATER = 'h00A;
  localparam int REG_TRACE_UNSUPPORTED = 'h00B;
  localparam int REG_TRACE_OVERFLOW = 'h00C;
  localparam int REG_MALFORMED = 'h00D;
  localparam int REG_SPILL_DROP = 'h00E;
  localparam int REG_FRAME_ERR = 'h00F;
  localparam int REG_HIST_MISS = 'h010;
  localparam int REG_HIST_PARITY = 'h011;
  localparam int REG_HIST_DROP = 'h012;
  localparam int REG_TABLE = 'h400;
  localparam int REG_TABLE_FLAGS = 'h600;
  localparam int REG_HIST = 'h1000;

  // spine register addresses
  localparam int REG_PLL_CTRL = 'h000;
  localparam int REG_STATUS = 'h001;
  localparam int REG_TOD_NS = 'h100;
  localparam int REG_TOD_SEC_LO = 'h101;
  localparam int REG_TOD_SEC_HI = 'h102;
  localparam int REG_TOD_FRAC = 'h103;
  localparam int REG_INC_NS = 'h108;
  localparam int REG_INC_FRAC = 'h109;
  localparam int REG_SET_SEC_LO = 'h110;
  localparam int REG_SET_SEC_HI = 'h111;
  localparam int REG_SET_NS = 'h112;
  localparam int REG_SET_FRAC = 'h113;
  localparam int REG_ADJ_NS = 'h114;
  localparam int REG_TOD_CMD = 'h118;

  localparam int COUNTER_FIRST = REG_PKT_IN;
  localparam int COUNTER_LAST = REG_HIST_DROP;

  typedef struct packed {
    bit valid;
    bit sop;
    bit eop;
    bit err;
    bit [5:0] empty;
    bit [511:0] data;
    bit [63:0] meta;
  } beat_t;

  typedef struct {
    beat_t beat;
    bit [63:0] data_ignore;
    int probe;
    bit traced;
  } expect_t;

  typedef struct packed {
    bit [47:0] sec;
    bit [29:0] ns;
    bit [31:0] frac;
  } tod_t;

  typedef enum {
    DECIDE_PASS,
    DECIDE_MALFORMED,
    DECIDE_UNSUPPORTED,
    DECIDE_OVERFLOW,
    DECIDE_TRACED
  } decision_e;

  // Beats collected before the decision, and so the latency, grow with the window: the
  // last start's option header and the 32 record bytes behind it must lie in those beats.
  function automatic int window_beats(int window);
    int start_last;
    int beats;
    start_last = 22 + 4 * ((window - 23) / 4);
    beats = (start_last + 43) / 64 + 1;
    return beats > 3 ? beats : 3;
  endfunction

  function automatic int window_latency(int window);
    return 8 + window_beats(window);
  endfunction

  function automatic bit [7:0] byte_of(bit [511:0] data, int n);
    return data[511 - 8 * n -: 8];
  endfunction

  function automatic bit [7:0] spi_index(bit [23:0] spi);
    return spi[23:16] ^ spi[15:8] ^ spi[7:0];
  endfunction

  function automatic int delay_bin(longint delay, int shift);
    int log2;
    if (delay < (longint'(2) << shift))
      return 0;
    log2 = 0;
    while ((delay >> (log2 + 1)) != 0)
      log2++;
    return log2 - shift < 15 ? log2 - shift : 15;
  endfunction

  function automatic bit trace_bit(bit [23:0] trace_type, int n);
    return trace_type[23 - n];
  endfunction

  function automatic int record_length(bit [23:0] trace_type);
    int words;
    words = 0;
    foreach (trace_type[n])
      if (trace_type[n]) begin
        int bit_number;
        bit_number = 23 - n;
        if (bit_number <= 4 || bit_number == 6)
          words += 1;
        else if (bit_number == 8)
          words += 2;
      end
    return 4 * words;
  endfunction

  function automatic bit trace_supported(bit [23:0] trace_type);
    bit [23:0] supported;
    supported = 24'b1111_1010_1000_0000_0000_0000;
    return (trace_type & ~supported) == 0 && (trace_type & supported) != 0;
  endfunction

  function automatic longint transit_delay(bit [29:0] now_ns, bit [31:0] ingress_ns);
    longint delay;
    delay = longint'(now_ns) - longint'(ingress_ns);
    if (delay < 0)
      delay += NS_PER_SEC;
    return delay;
  endfunction

  function automatic tod_t tod_advance(tod_t start, bit [7:0] inc_ns, bit [31:0] inc_frac, longint cycles);
    tod_t result;
    bit [63:0] frac_sum;
    longint ns_sum;
    frac_sum = 64'(start.frac) + 64'(inc_frac) * 64'(cycles);
    result.frac = frac_sum[31:0];
    ns_sum = longint'(start.ns) + longint'(inc_ns) * cycles + longint'(frac_sum[63:32]);
    result.ns = 30'(ns_sum % NS_PER_SEC);
    result.sec = start.sec + 48'(ns_sum / NS_PER_SEC);
    return result;
  endfunction

  function automatic tod_t tod_adjust(tod_t start, bit [31:0] adjust_ns);
    tod_t result;
    longint ns_sum;
    result = start;
    ns_sum = longint'(start.ns) + longint'(int'(adjust_ns));
    if (ns_sum < 0) begin
      ns_sum += NS_PER_SEC;
      result.sec = start.sec - 1;
    end else if (ns_sum >= NS_PER_SEC) begin
      ns_sum -= NS_PER_SEC;
      result.sec = start.sec + 1;
    end
    result.ns = 30'(ns_sum);
    return result;
  endfunction

  // a packet as the scheduler offers it
  class packet;
    bit [7:0] bytes[];
    bit [63:0] meta;
    int length;
    int id;

    function int beats();
      return (length + 63) / 64;
    endfunction

    function void set_length(int value);
      bit [7:0] old[];
      old = bytes;
      length = value;
      bytes = new[64 * beats()];
      foreach (bytes[n])
        bytes[n] = n < value && n < old.size() ? old[n] : 8'($urandom);
    endfunction

    function bit [511:0] beat_data(int index);
      bit [511:0] data;
      for (int n = 0; n < 64; n++)
        data[511 - 8 * n -: 8] = bytes[64 * index + n];
      return data;
    endfunction

    function bit [63:0] meta_of(int k);
      return k == 0 ? meta : meta ^ (64'(k) * 64'h9E3779B97F4A7C15);
    endfunction

    function bit [7:0] at(int n);
      return n < bytes.size() ? bytes[n] : 8'h00;
    endfunction
  endclass

  // time of day, known from a snapshot whose core cycle lies in a window
  class tod_model;
    tod_t base;
    longint candidates[$];
    bit [7:0] inc_ns;
    bit [31:0] inc_frac;
    bit known;

    function new();
      inc_ns = 0;
      inc_frac = INC_FRAC_RESET;
      known = 0;
    endfunction

    function void reset();
      inc_ns = 0;
      inc_frac = INC_FRAC_RESET;
      forget();
    endfunction

    function void forget();
      known = 0;
      candidates.delete();
    endfunction

    function void anchor(tod_t snapshot, longint first_cycle, longint last_cycle);
      base = snapshot;
      candidates.delete();
      for (longint c = first_cycle; c <= last_cycle; c++)
        candidates.push_back(c);
      known = 1;
    endfunction

    function bit unique_value();
      return known && candidates.size() == 1;
    endfunction

    function tod_t at(longint cycle, int candidate = 0);
      return tod_advance(base, inc_ns, inc_frac, cycle - candidates[candidate]);
    endfunction

    // keeps the candidates that a record's time fields agree with
    function bit filter(longint cycle, bit has_sec, bit [31:0] sec, bit has_ns, bit [29:0] ns,
                        bit has_delay, bit [31:0] delay, bit [31:0] ingress_ns);
      longint kept[$];
      foreach (candidates[i]) begin
        tod_t t;
        bit ok;
        t = tod_advance(base, inc_ns, inc_frac, cycle - candidates[i]);
        ok = 1;
        if (has_sec && t.sec[31:0] != sec)
          ok = 0;
        if (has_ns && t.ns != ns)
          ok = 0;
        if (has_delay && transit_delay(t.ns, ingress_ns) != longint'(delay))
          ok = 0;
        if (ok)
          kept.push_back(candidates[i]);
      end
      candidates = kept;
      if (kept.size() == 0)
        known = 0;
      return kept.size() != 0;
    endfunction
  endclass

  // what the pipe does with one packet
  class parse_result;
    decision_e decision;
    int start;
    int length;
    bit later;
    bit nsh;
    bit [23:0] trace_type;
    bit [23:0] spi;
    bit [5:0] ttl;

    function void parse(packet p, bit [23:0] match, bit stamp_enable, int window = WINDOW_BYTES);
      int position;
      int tlv_length;
      int nsh_length;
      int nsh_end;
      int tlv_end;
      int remaining;
      decision = DECIDE_PASS;
      start = -1;
      later = 0;
      length = 0;
      nsh = 0;
      if ({p.at(12), p.at(13)} != NSH_ETHERTYPE || p.at(14)[7:6] != 0 || p.at(16)[3:0] != 2)
        return;
      nsh = 1;
      ttl = {p.at(14)[3:0], p.at(15)[7:6]};
      nsh_length = p.at(15)[5:0];
      spi = {p.at(18), p.at(19), p.at(20)};

      position = 22;
      // A TLV takes part only where its class and type bytes lie inside the packet. The unused
      // bytes of the last beat are no part of it and never match, whatever they hold.
      while (position < window) begin
        if (position + 2 < p.length && {p.at(position + 2), p.at(position), p.at(position + 1)} == match) begin
          if (start < 0)
            start = position;
          else
            later = 1;
        end
        position += 4 + 4 * ((p.at(position + 3)[6:0] + 3) / 4);
      end
      if (start < 0)
        return;

      nsh_end = 14 + 4 * nsh_length;
      tlv_length = p.at(start + 3)[6:0];
      tlv_end = start + 4 + 4 * ((tlv_length + 3) / 4);
      if (nsh_length < 2 || start + 12 > nsh_end || start + 12 > p.length || tlv_length < 8 || tlv_end > nsh_end) begin
        decision = DECIDE_MALFORMED;
        return;
      end

      trace_type = {p.at(start + 8), p.at(start + 9), p.at(start + 10)};
      length = record_length(trace_type);
      if (!trace_supported(trace_type) || p.at(start + 6)[7:3] != length / 4) begin
        decision = DECIDE_UNSUPPORTED;
        return;
      end
      if (!stamp_enable)
        return;

      remaining = p.at(start + 7)[6:0];
      if (remaining < length / 4 || nsh_length + length / 4 > 63 || tlv_length + length > 127)
        decision = DECIDE_OVERFLOW;
      else
        decision = DECIDE_TRACED;
    endfunction
  endclass

  // table, counters and slot rules of one pipe's histogram
  class hist_model;
    bit [33:0] entry[2][256];
    longint unsigned count[int];
    longint unsigned maybe[int];
    longint unsigned settled[int];
    longint unsigned miss;
    longint unsigned parity;
    longint unsigned drop;
    longint unsigned miss_or_drop;
    longint unsigned loose_drop;
    longint last_performed[4];
    longint last_possible[4];
    bit table_ready;

    // Updates whose bin is one of several, because a CTRL write met the packet in the pipe.
    // either holds, for each bin, how many of them may have counted there. Each one counts
    // once in one of its bins, and an uncertain update that may also have been dropped is
    // counted in either_loose rather than either_sure.
    longint unsigned either[int];
    longint unsigned either_sure;
    longint unsigned either_loose;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (entry[w, i])
        entry[w][i] = 0;
      count.delete();
      maybe.delete();
      settled.delete();
      miss = 0;
      parity = 0;
      drop = 0;
      miss_or_drop = 0;
      loose_drop = 0;
      table_ready = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      count.delete();
      maybe.delete();
      settled.delete();
      either.delete();
      either_sure = 0;
      either_loose = 0;
      foreach (last_performed[m]) begin
        last_performed[m] = -10;
        last_possible[m] = -10;
      end
    endfunction

    function void write_entry(int way, int index, bit [31:0] value, bit invert);
      bit [32:0] body;
      body = {1'b1, value[31:0]};
      entry[way][index] = {(^body) ^ invert, body};
    endfunction

    // returns 1 for a hit and its set
    function int lookup(bit [23:0] spi, output int set);
      bit [7:0] index;
      bit parity_fault;
      index = spi_index(spi);
      parity_fault = 0;
      for (int w = 0; w < 2; w++) begin
        bit [33:0] e;
        e = entry[w][index];
        if (e[32] && e[23:0] == spi) begin
          if (^e == 0) begin
            set = e[31:24];
            return 1;
          end
          parity_fault = 1;
        end
      end
      return parity_fault ? 2 : 0;
    endfunction

    // the table as a packet's update finds it: -1 before the table is ready, else as lookup
    function int look(bit [23:0] spi, output int set);
      set = 0;
      if (!table_ready)
        return -1;
      return lookup(spi, set);
    endfunction

    // an update issued for a packet whose sop was at the north pins in cycle, with the outcome
    // of its lookup; its bin is one of those allowed
    function void update(longint cycle, int found, int set, bit [15:0] allowed, int clear_state);
      int bin;
      int memory;
      if (found < 0) begin
        miss_or_drop++;
        return;
      end
      // an update during a clear is dropped before its lookup, so a miss counts as a drop
      if (clear_state == 1) begin
        drop++;
        return;
      end
      if (found == 0) begin
        if (clear_state == 2)
          miss_or_drop++;
        else
          miss++;
        return;
      end
      if (found == 2) begin
        parity++;
        return;
      end
      if ($countones(allowed) > 1) begin
        update_either(cycle, set, allowed, clear_state);
        return;
      end
      for (int b = 0; b < 16; b++)
        if (allowed[b])
          bin = b;
      memory = bin / 4;
      if (clear_state == 2) begin
        if (expected(set, bin) + possible(set, bin) < COUNTER_MAX)
          maybe[set * 16 + bin] = possible(set, bin) + 1;
        loose_drop++;
        return;
      end
      if (last_performed[memory] == cycle - 1) begin
        drop++;
        return;
      end
      if (last_possible[memory] == cycle - 1) begin
        if (expected(set, bin) + possible(set, bin) < COUNTER_MAX)
          maybe[set * 16 + bin] = possible(set, bin) + 1;
        last_possible[memory] = cycle;
        return;
      end
      last_performed[memory] = cycle;
      if (expected(set, bin) < COUNTER_MAX)
        count[set * 16 + bin] = expected(set, bin) + 1;
    endfunction

    // An uncertain bin can also leave it open which memory the update reaches, and so whether
    // it or the next update meets the previous one's write cycle. Counters near saturation are
    // not followed here, and the bench writes CTRL in traffic only on counters far from it.
    function void update_either(longint cycle, int set, bit [15:0] allowed, int clear_state);
      bit sure;
      bit [3:0] memories;
      sure = clear_state != 2;
      for (int b = 0; b < 16; b++)
        if (allowed[b] && clear_state != 2) begin
          if (last_performed[b / 4] == cycle - 1) begin
            allowed[b] = 0;
            sure = 0;
          end else if (last_possible[b / 4] == cycle - 1)
            sure = 0;
        end
      if (allowed == 0) begin
        drop++;
        return;
      end
      memories = 0;
      for (int b = 0; b < 16; b++)
        if (allowed[b]) begin
          either[set * 16 + b] = spread(set, b) + 1;
          memories[b / 4] = 1;
        end
      if (sure)
        either_sure++;
      else
        either_loose++;
      if (clear_state == 2)
        return;
      for (int m = 0; m < 4; m++)
        if (memories[m]) begin
          if (sure && $countones(memories) == 1)
            last_performed[m] = cycle;
          else
            last_possible[m] = cycle;
        end
    endfunction

    // a counter word written into the memory model, bypassing the pipe
    function void preload(int set, int bin, bit [31:0] value);
      count[set * 16 + bin] = value;
    endfunction

    function void settle();
      settled = count;
    endfunction

    function longint unsigned expected(int set, int bin);
      return count.exists(set * 16 + bin) ? count[set * 16 + bin] : 0;
    endfunction

    function longint unsigned possible(int set, int bin);
      return maybe.exists(set * 16 + bin) ? maybe[set * 16 + bin] : 0;
    endfunction

    function longint unsigned spread(int set, int bin);
      return either.exists(set * 16 + bin) ? either[set * 16 + bin] : 0;
    endfunction

    function longint unsigned floor_of(int set, int bin);
      return settled.exists(set * 16 + bin) ? settled[set * 16 + bin] : 0;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    longint unsigned value;
  } count_event_t;

  typedef struct {
    longint request;
    longint acknowledge;
    bit [2:0] value;
  } shift_write_t;

  // a histogram update whose bin waits until no CTRL write can still meet its packet
  typedef struct {
    longint sop;
    longint last;
    longint delay;
    int found;
    int set;
    int clear;
  } bin_job_t;

  typedef struct {
    bit [6:0] ctrl;
    bit [23:0] node_id;
    bit [23:0] node_wide_hi;
    bit [31:0] node_wide_lo;
    bit [15:0] if_id;
    bit [23:0] match;
  } config_t;

  // a packet as the input took it, kept while it may still meet a configuration write
  class packet_run;
    packet p;
    longint sop;
    longint cycles[$];
    longint eop_cycle;
    bit next_idle;
    bit gap;
    int gap_beats;
    bit split;
  endclass

  // what the pipe does with one packet under one configuration
  class packet_outcome;
    parse_result r;
    expect_t slots[longint];
    int counted[$];
    bit traced;
    bit binned;
    bit time_known;
    bit spill_drop;
    longint job_last;
  endclass

  // one pipe: configuration, counters and the packet transform
  class pipe_model;
    int number;
    int window;
    int latency;
    bit [6:0] ctrl;
    bit [23:0] node_id;
    bit [23:0] node_wide_hi;
    bit [31:0] node_wide_lo;
    bit [15:0] if_id;
    bit [23:0] match;
    longint unsigned counter[COUNTER_FIRST:COUNTER_LAST];
    longint unsigned counter_loose[COUNTER_FIRST:COUNTER_LAST];
    longint unsigned frame_err_loose;
    count_event_t history[int][$];
    hist_model hist;
    tod_model tod;

    // packet state at the north pins
    bit discarding;
    bit open;
    packet current;
    longint open_sop;
    longint open_cycles[$];
    int gap_beats;
    bit gap;
    bit waiting_eop_next;
    bit ignore_inputs;
    longint take_from;
    longint clear_from;
    longint clear_to;
    longint clear_loose_to;

    // The shift before the first listed CTRL write, every later write with its request and
    // acknowledge cycles, and the updates waiting for their bin. A packet in the pipe between
    // a write's request and acknowledge may be binned with either value.
    bit [2:0] shift_base;
    shift_write_t shift_writes[$];
    bit shift_hold;
    bin_job_t bin_jobs[$];

    expect_t expected[longint];
    int probes_open;

    // A configuration write is atomic. A packet in the pipe between its request and its
    // acknowledge leaves wholly under the old or wholly under the new value, so such a
    // packet whose outcomes differ gets the second outcome in alternative, beat by beat,
    // under one group number. A counter that only one outcome counts is loose by one.
    bit write_open;
    config_t write_before;
    config_t write_after;
    longint write_closed;
    packet_run recent[$];
    expect_t alternative[longint];
    int alternative_group[longint];
    int groups;
    string unfollowed;

    // set by a test that reads the histogram itself after each packet
    bit bins_by_bench;
    packet probe_packet[int];
    parse_result probe_result[int];
    longint probe_cycle[int];
    int probe_next;

    function new(int pipe_number, tod_model shared_tod, int window_bytes = WINDOW_BYTES);
      number = pipe_number;
      window = window_bytes;
      latency = window_latency(window_bytes);
      groups = 0;
      unfollowed = "";
      bins_by_bench = 0;
      tod = shared_tod;
      hist = new();
      probe_next = 0;
      probes_open = 0;
      reset(0);
    endfunction

    // first_taken is the first cycle whose input beat the pipe can take after its reset
    function void reset(longint first_taken);
      ctrl = 7'h03;
      shift_base = 0;
      shift_writes.delete();
      shift_hold = 0;
      bin_jobs.delete();
      node_id = 0;
      node_wide_hi = 0;
      node_wide_lo = 0;
      if_id = 0;
      match = MATCH_RESET;
      for (int a = COUNTER_FIRST; a <= COUNTER_LAST; a++) begin
        counter[a] = 0;
        counter_loose[a] = 0;
      end
      write_open = 0;
      write_closed = -1;
      recent.delete();
      history.delete();
      frame_err_loose = 0;
      hist.reset();
      discarding = 1;
      open = 0;
      waiting_eop_next = 0;
      clear_from = -1;
      clear_to = -1;
      clear_loose_to = -1;
      ignore_inputs = 0;
      take_from = first_taken;
    endfunction

    function void count(int address, longint cycle);
      counter[address]++;
      history[address].push_back('{cycle, counter[address]});
    endfunction

    // counter value once every event up to cycle has been taken
    function longint unsigned count_at(int address, longint cycle);
      longint unsigned value;
      value = 0;
      if (!history.exists(address))
        return 0;
      foreach (history[address][i])
        if (history[address][i].cycle <= cycle && history[address][i].value > value)
          value = history[address][i].value;
      return value;
    endfunction

    function void write_register(int address, bit [31:0] value);
      case (address)
        REG_CTRL: ctrl = {value[6:4], 1'b0, value[2:0]};
        REG_NODE_ID: node_id = value[23:0];
        REG_NODE_ID_WIDE_HI: node_wide_hi = value[23:0];
        REG_NODE_ID_WIDE_LO: node_wide_lo = value;
        REG_IF_ID: if_id = value[15:0];
        REG_MATCH: match = value[23:0];
        default: begin
          if (address >= REG_TABLE && address < REG_TABLE + 'h200)
            hist.write_entry((address - REG_TABLE) / 'h100, address % 'h100, value, ctrl[2]);
          else if (address >= REG_TABLE_FLAGS && address < REG_TABLE_FLAGS + 'h200)
            hist.entry[(address - REG_TABLE_FLAGS) / 'h100][address % 'h100] = 0;
        end
      endcase
    endfunction

    // 0: not known here, 1: exact
    function bit read_register(int address, output bit [31:0] value);
      value = 0;
      case (address)
        REG_CTRL: value = 32'(ctrl);
        REG_NODE_ID: value = 32'(node_id);
        REG_NODE_ID_WIDE_HI: value = 32'(node_wide_hi);
        REG_NODE_ID_WIDE_LO: value = node_wide_lo;
        REG_IF_ID: value = 32'(if_id);
        REG_MATCH: value = 32'(match);
        REG_HIST_CLEAR: return 0;
        default: begin
          if (address >= COUNTER_FIRST && address <= COUNTER_LAST)
            value = 32'(counter[address]);
          else if (address >= REG_TABLE && address < REG_TABLE + 'h200)
            value = hist.entry[(address - REG_TABLE) / 'h100][address % 'h100][31:0];
          else if (address >= REG_TABLE_FLAGS && address < REG_TABLE_FLAGS + 'h200)
            value = 32'(hist.entry[(address - REG_TABLE_FLAGS) / 'h100][address % 'h100][33:32]);
          else if (address >= REG_HIST)
            return 0;
        end
      endcase
      return 1;
    endfunction

    function config_t settings();
      config_t c;
      c.ctrl = ctrl;
      c.node_id = node_id;
      c.node_wide_hi = node_wide_hi;
      c.node_wide_lo = node_wide_lo;
      c.if_id = if_id;
      c.match = match;
      return c;
    endfunction

    function void restore(config_t c);
      ctrl = c.ctrl;
      node_id = c.node_id;
      node_wide_hi = c.node_wide_hi;
      node_wide_lo = c.node_wide_lo;
      if_id = c.if_id;
      match = c.match;
    endfunction

    // A configuration write is about to be requested. Packets that finished at the input
    // but whose sop beat has not left yet may still take the new value.
    function void config_requested(int address, bit [31:0] value, longint now);
      write_before = settings();
      write_register(address, value);
      write_after = settings();
      restore(write_before);
      write_open = 1;
      foreach (recent[i])
        if (recent[i].sop + latency > now) begin
          packet_outcome old_outcome;
          packet_outcome new_outcome;
          old_outcome = evaluate(recent[i], write_before);
          new_outcome = evaluate(recent[i], write_after);
          if (same_outcome(old_outcome, new_outcome)) begin
          end else if (recent[i].split)
            unfollowed = $sformatf("pipe %0d: packet with sop in cycle %0d met two configuration writes", number,
                                   recent[i].sop);
          else
            split_after(recent[i], old_outcome, new_outcome);
        end
    endfunction

    function void config_acknowledged(longint acknowledge);
      write_open = 0;
      write_closed = acknowledge;
    endfunction

    // a CTRL write is about to be requested, so no bin is chosen until its cycles are known
    function void hold_bins();
      shift_hold = 1;
    endfunction

    function void ctrl_written(longint request, longint acknowledge);
      shift_writes.push_back('{request, acknowledge, ctrl[6:4]});
      shift_hold = 0;
    endfunction

    // shifts that a packet may be binned with: a write acknowledged before its sop binds it,
    // and a write requested while any of its beats is in the pipe leaves it open
    function bit [7:0] shift_choices(longint sop, longint last);
      bit [7:0] choices;
      choices = 8'd1 << shift_base;
      foreach (shift_writes[i]) begin
        if (sop > shift_writes[i].acknowledge)
          choices = 8'd1 << shift_writes[i].value;
        else if (last + latency >= shift_writes[i].request)
          choices |= 8'd1 << shift_writes[i].value;
        else
          break;
      end
      return choices;
    endfunction

    // updates of packets that have left the pipe by cycle now
    function void release_bins(longint now);
      while (bin_jobs.size() != 0 && !shift_hold && bin_jobs[0].last + latency < now) begin
        bin_job_t job;
        bit [7:0] choices;
        bit [15:0] allowed;
        job = bin_jobs.pop_front();
        choices = shift_choices(job.sop, job.last);
        allowed = 0;
        for (int shift = 0; shift < 8; shift++)
          if (choices[shift])
            allowed[job.delay < 0 ? 0 : delay_bin(job.delay, shift)] = 1;
        hist.update(job.sop, job.found, job.set, allowed, job.clear);
      end
    endfunction

    // record bytes, and which of them carry time
    function void build_record(packet p, parse_result r, config_t c, bit time_known, tod_t now,
                               ref bit [7:0] record[$], ref bit time_byte[$]);
      bit [63:0] field;
      record.delete();
      time_byte.delete();
      for (int b = 0; b <= 8; b++) begin
        int width;
        bit timed;
        if (!trace_bit(r.trace_type, b) || b == 5 || b == 7)
          continue;
        width = 4;
        timed = 0;
        case (b)
          0: field = {32'h0, 2'b00, r.ttl, c.node_id};
          1: field = {32'h0, 8'h00, p.meta[7:0], c.if_id};
          2: begin
            field = {32'h0, now.sec[31:0]};
            timed = 1;
          end
          3: begin
            field = {32'h0, 2'b00, now.ns};
            timed = 1;
          end
          4: begin
            field = {32'h0, 32'(transit_delay(now.ns, p.meta[63:32]))};
            timed = 1;
          end
          6: field = {32'h0, 8'h00, p.meta[31:8]};
          8: begin
            field = {2'b00, r.ttl, c.node_wide_hi, c.node_wide_lo};
            width = 8;
          end
        endcase
        for (int n = width - 1; n >= 0; n--) begin
          record.push_back(field[8 * n +: 8]);
          time_byte.push_back(timed && !time_known);
        end
      end
    endfunction

    // in_* of one core cycle, as the bench drives it
    function void accept(longint cycle, beat_t in, packet p);
      release_bins(cycle);
      if (ignore_inputs || cycle < take_from)
        return;
      if (waiting_eop_next) begin
        waiting_eop_next = 0;
        finish(cycle, !in.valid);
      end
      if (!in.valid) begin
        if (open) begin
          if (!gap)
            gap_beats = open_cycles.size();
          gap = 1;
          count(REG_FRAME_ERR, cycle);
        end
        return;
      end
      if (in.sop) begin
        if (open) begin
          count(REG_FRAME_ERR, cycle);
          cut();
        end
        discarding = 0;
        open = 1;
        gap = 0;
        current = p;
        open_sop = cycle;
        open_cycles.delete();
        open_cycles.push_back(cycle);
        count(REG_PKT_IN, cycle);
        if (in.eop)
          waiting_eop_next = 1;
        if (in.eop)
          open = 0;
        return;
      end
      if (!open) begin
        if (discarding)
          frame_err_loose++;
        else
          count(REG_FRAME_ERR, cycle);
        return;
      end
      open_cycles.push_back(cycle);
      if (in.eop) begin
        open = 0;
        waiting_eop_next = 1;
      end
    endfunction

    // a packet that a new sop cut short leaves as it came, without eop
    function void cut();
      for (int k = 0; k < open_cycles.size(); k++) begin
        expect_t e;
        e = '{default: 0};
        e.probe = -1;
        e.beat.valid = 1;
        e.beat.sop = k == 0;
        e.beat.data = current.beat_data(k);
        e.beat.meta = current.meta_of(k);
        expected[open_cycles[k] + latency] = e;
      end
      open = 0;
    endfunction

    // the packet ended at eop; next_idle says whether the following input slot was idle
    function void finish(longint cycle, bit next_idle);
      packet_run run;
      packet_outcome outcome;
      bit other;
      config_t other_config;
      run = new();
      run.p = current;
      run.sop = open_sop;
      run.cycles = open_cycles;
      run.eop_cycle = cycle;
      run.next_idle = next_idle;
      run.gap = gap;
      run.gap_beats = gap_beats;
      run.split = 0;
      outcome = evaluate(run, settings());
      apply(run, outcome);
      other = 0;
      if (write_open) begin
        other = 1;
        other_config = write_after;
      end else if (run.sop <= write_closed) begin
        other = 1;
        other_config = write_before;
      end
      if (other) begin
        packet_outcome second;
        second = evaluate(run, other_config);
        if (!same_outcome(outcome, second))
          split_after(run, outcome, second);
      end
      while (recent.size() != 0 && recent[0].sop + latency < cycle)
        void'(recent.pop_front());
      recent.push_back(run);
    endfunction

    function packet_outcome evaluate(packet_run run, config_t c);
      packet_outcome o;
      parse_result r;
      bit [7:0] out_bytes[$];
      bit ignore_byte[$];
      bit [7:0] record[$];
      bit time_byte[$];
      int out_length;
      int in_beats;
      int out_beats;
      tod_t now;
      packet p;
      o = new();
      p = run.p;
      r = new();
      r.parse(p, c.match, c.ctrl[0], window);
      if (run.gap && run.gap_beats < window_beats(window)) begin
        r.decision = DECIDE_PASS;
        r.later = 0;
      end
      o.r = r;
      if (r.later)
        o.counted.push_back(REG_OPT_LATER);
      case (r.decision)
        DECIDE_MALFORMED: o.counted.push_back(REG_MALFORMED);
        DECIDE_UNSUPPORTED: o.counted.push_back(REG_TRACE_UNSUPPORTED);
        DECIDE_OVERFLOW: o.counted.push_back(REG_TRACE_OVERFLOW);
        DECIDE_TRACED: o.counted.push_back(REG_PKT_TRACED);
        default: ;
      endcase

      for (int n = 0; n < p.length; n++) begin
        out_bytes.push_back(p.bytes[n]);
        ignore_byte.push_back(0);
      end
      o.traced = r.decision == DECIDE_TRACED;
      if (r.decision == DECIDE_OVERFLOW)
        out_bytes[r.start + 6] |= 8'h04;
      if (o.traced) begin
        o.time_known = tod.unique_value();
        if (o.time_known)
          now = tod.at(run.sop);
        build_record(p, r, c, o.time_known, now, record, time_byte);
        out_bytes[15][5:0] += 6'(r.length / 4);
        out_bytes[r.start + 3][6:0] += 7'(r.length);
        out_bytes[r.start + 7][6:0] -= 7'(r.length / 4);
        for (int n = record.size() - 1; n >= 0; n--) begin
          out_bytes.insert(r.start + 12, record[n]);
          ignore_byte.insert(r.start + 12, time_byte[n]);
        end
        o.binned = c.ctrl[1];
      end

      out_length = out_bytes.size();
      in_beats = run.cycles.size();
      out_beats = (out_length + 63) / 64;
      o.spill_drop = out_beats > in_beats && !run.next_idle;
      o.job_last = run.cycles[in_beats - 1] + (out_beats > in_beats && !o.spill_drop ? 1 : 0);
      if (run.gap) begin
        for (int n = run.gap_beats * 64; n < out_length; n++)
          ignore_byte[n] = 1;
      end

      for (int k = 0; k < in_beats || (k == in_beats && out_beats > in_beats && !o.spill_drop); k++) begin
        expect_t e;
        longint slot;
        bit last;
        e = '{default: 0};
        e.probe = -1;
        last = o.spill_drop ? k == in_beats - 1 : k == out_beats - 1;
        slot = k < in_beats ? run.cycles[k] + latency : run.cycles[in_beats - 1] + 1 + latency;
        e.beat.valid = 1;
        e.beat.sop = k == 0;
        e.beat.eop = last;
        e.beat.err = last && (o.spill_drop || run.gap);
        e.beat.meta = k < in_beats ? p.meta_of(k) : 64'h0;
        if (last && !o.spill_drop)
          e.beat.empty = 6'(64 * out_beats - out_length);
        for (int n = 0; n < 64; n++) begin
          int index;
          index = 64 * k + n;
          if (index < out_length) begin
            e.beat.data[511 - 8 * n -: 8] = out_bytes[index];
            e.data_ignore[n] = ignore_byte[index];
          end else
            e.data_ignore[n] = 1;
        end
        if (k == 0)
          e.traced = o.traced;
        o.slots[slot] = e;
      end
      return o;
    endfunction

    // counters, probe, histogram update and expected beats of the outcome
    function void apply(packet_run run, packet_outcome o);
      foreach (o.counted[i])
        count(o.counted[i], run.sop);
      if (o.spill_drop)
        count(REG_SPILL_DROP, run.eop_cycle);
      if (o.traced && !o.time_known) begin
        int probe;
        probe = probe_next++;
        probe_packet[probe] = run.p;
        probe_result[probe] = o.r;
        probe_cycle[probe] = run.sop;
        probes_open++;
        o.slots[run.cycles[0] + latency].probe = probe;
      end
      if (o.binned && !bins_by_bench) begin
        bin_job_t job;
        job.sop = run.sop;
        job.delay = -1;
        if (o.time_known || tod.known)
          job.delay = transit_delay(tod.at(run.sop).ns, run.p.meta[63:32]);
        job.found = hist.look(o.r.spi, job.set);
        job.clear = clear_state(run.sop);
        job.last = o.job_last;
        bin_jobs.push_back(job);
      end
      foreach (o.slots[slot])
        expected[slot] = o.slots[slot];
    endfunction

    function bit same_outcome(packet_outcome a, packet_outcome b);
      if (a.slots.size() != b.slots.size() || a.counted.size() != b.counted.size() || a.spill_drop != b.spill_drop ||
          a.binned != b.binned)
        return 0;
      foreach (a.counted[i])
        if (a.counted[i] != b.counted[i])
          return 0;
      foreach (a.slots[slot])
        if (!b.slots.exists(slot) || a.slots[slot].beat != b.slots[slot].beat ||
            a.slots[slot].data_ignore != b.slots[slot].data_ignore)
          return 0;
      return 1;
    endfunction

    // first was applied; second becomes the packet's alternative outcome
    function void split_after(packet_run run, packet_outcome first, packet_outcome second);
      int tally[int];
      expect_t idle_slot;
      if ((first.traced && !first.time_known) || (second.traced && !second.time_known))
        unfollowed = $sformatf("pipe %0d: configuration write met a probe packet (sop in cycle %0d)", number, run.sop);
      if (first.binned != second.binned && !bins_by_bench)
        unfollowed = $sformatf("pipe %0d: configuration write changes whether the packet with sop in cycle %0d is binned",
                               number, run.sop);
      run.split = 1;
      groups++;

      foreach (first.counted[i])
        tally[first.counted[i]] = (tally.exists(first.counted[i]) ? tally[first.counted[i]] : 0) + 1;
      if (first.spill_drop)
        tally[REG_SPILL_DROP] = (tally.exists(REG_SPILL_DROP) ? tally[REG_SPILL_DROP] : 0) + 1;
      foreach (second.counted[i])
        tally[second.counted[i]] = (tally.exists(second.counted[i]) ? tally[second.counted[i]] : 0) - 1;
      if (second.spill_drop)
        tally[REG_SPILL_DROP] = (tally.exists(REG_SPILL_DROP) ? tally[REG_SPILL_DROP] : 0) - 1;
      foreach (tally[address])
        if (tally[address] > 0) begin
          counter[address] -= tally[address];
          counter_loose[address] += tally[address];
        end else if (tally[address] < 0)
          counter_loose[address] += -tally[address];

      idle_slot = '{default: 0};
      idle_slot.probe = -1;
      foreach (first.slots[slot]) begin
        alternative[slot] = second.slots.exists(slot) ? second.slots[slot] : idle_slot;
        alternative_group[slot] = groups;
      end
      foreach (second.slots[slot])
        if (!first.slots.exists(slot)) begin
          expected[slot] = idle_slot;
          alternative[slot] = second.slots[slot];
          alternative_group[slot] = groups;
        end
    endfunction

    function int clear_state(longint sop_cycle);
      if (clear_from < 0)
        return 0;
      if (sop_cycle >= clear_from && sop_cycle <= clear_to)
        return 1;
      if (sop_cycle <= clear_loose_to)
        return 2;
      return 0;
    endfunction

    // The pipe's traffic stops after last_output. Final expectations up to it stay, and the
    // last slot that can still be compared is returned.
    function longint stop(longint now, longint last_output);
      longint limit;
      longint slots[$];
      limit = horizon(now) - 1;
      if (last_output < limit)
        limit = last_output;
      foreach (expected[slot])
        if (slot > limit)
          slots.push_back(slot);
        else
          expected[slot].probe = -1;
      foreach (slots[i])
        expected.delete(slots[i]);
      foreach (alternative[slot])
        if (slot > limit) begin
          alternative.delete(slot);
          alternative_group.delete(slot);
        end
      recent.delete();
      write_open = 0;
      probe_packet.delete();
      probe_result.delete();
      probes_open = 0;
      ignore_inputs = 1;
      open = 0;
      waiting_eop_next = 0;
      return limit;
    endfunction

    // output slots before this cycle have their final expectation
    function longint horizon(longint now);
      if (open || waiting_eop_next)
        return open_sop + latency;
      return now + 1 + latency;
    endfunction

    // the packet input is quiet and every packet has left the model
    function bit idle();
      return !open && !waiting_eop_next;
    endfunction

    // time fields of a probe as the pipe wrote them
    function bit resolve_probe(int probe, bit [511:0] data);
      packet p;
      parse_result r;
      int offset;
      bit has_sec, has_ns, has_delay;
      bit [31:0] sec_value, ns_value, delay_value;
      bit ok;
      p = probe_packet[probe];
      r = probe_result[probe];
      offset = r.start + 12;
      has_sec = 0;
      has_ns = 0;
      has_delay = 0;
      for (int b = 0; b <= 8; b++) begin
        bit [31:0] word;
        if (!trace_bit(r.trace_type, b) || b == 5 || b == 7)
          continue;
        if (offset + 4 <= 64)
          word = {byte_of(data, offset), byte_of(data, offset + 1), byte_of(data, offset + 2), byte_of(data, offset + 3)};
        if (b == 2) begin
          has_sec = 1;
          sec_value = word;
        end
        if (b == 3) begin
          has_ns = 1;
          ns_value = word;
        end
        if (b == 4) begin
          has_delay = 1;
          delay_value = word;
        end
        offset += b == 8 ? 8 : 4;
      end
      ok = tod.filter(probe_cycle[probe], has_sec, sec_value, has_ns, ns_value[29:0], has_delay, delay_value,
                      p.meta[63:32]);
      if (has_ns && ns_value[31:30] != 0)
        ok = 0;
      probe_packet.delete(probe);
      probe_result.delete(probe);
      probes_open--;
      return ok;
    endfunction
  endclass

endpackage
