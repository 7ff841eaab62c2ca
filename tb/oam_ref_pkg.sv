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

  function automatic bit [7:0] byte_of(bit [511:0] data, int n);
    return data[511 - 8 * n -: 8];
  endfunction

  function automatic bit [7:0] spi_index(bit [23:0] spi);
    return spi[23:16] ^ spi[15:8] ^ spi[7:0];
  endfunction

  function automatic int delay_bin(longint delay);
    int bin;
    if (delay < 2)
      return 0;
    bin = 0;
    while (bin < 15 && (delay >> (bin + 1)) != 0)
      bin++;
    return bin;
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

    function void parse(packet p, bit [23:0] match, bit stamp_enable);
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
      while (position < WINDOW_BYTES) begin
        if ({p.at(position + 2), p.at(position), p.at(position + 1)} == match) begin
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
    bit table_ready;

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
      foreach (last_performed[m])
        last_performed[m] = -10;
    endfunction

    function void clear_counts();
      count.delete();
      maybe.delete();
      settled.delete();
      foreach (last_performed[m])
        last_performed[m] = -10;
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

    // an update issued for a packet whose sop was at the north pins in cycle
    function void update(longint cycle, bit [23:0] spi, int bin, int clear_state);
      int set;
      int found;
      int memory;
      if (!table_ready) begin
        miss_or_drop++;
        return;
      end
      // an update during a clear is dropped before its lookup, so a miss counts as a drop
      if (clear_state == 1) begin
        drop++;
        return;
      end
      found = lookup(spi, set);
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
      last_performed[memory] = cycle;
      if (expected(set, bin) < COUNTER_MAX)
        count[set * 16 + bin] = expected(set, bin) + 1;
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

    function longint unsigned floor_of(int set, int bin);
      return settled.exists(set * 16 + bin) ? settled[set * 16 + bin] : 0;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    longint unsigned value;
  } count_event_t;

  // one pipe: configuration, counters and the packet transform
  class pipe_model;
    int number;
    bit [2:0] ctrl;
    bit [23:0] node_id;
    bit [23:0] node_wide_hi;
    bit [31:0] node_wide_lo;
    bit [15:0] if_id;
    bit [23:0] match;
    longint unsigned counter[COUNTER_FIRST:COUNTER_LAST];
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

    expect_t expected[longint];
    int probes_open;
    packet probe_packet[int];
    parse_result probe_result[int];
    longint probe_cycle[int];
    int probe_next;

    function new(int pipe_number, tod_model shared_tod);
      number = pipe_number;
      tod = shared_tod;
      hist = new();
      probe_next = 0;
      probes_open = 0;
      reset(0);
    endfunction

    // first_taken is the first cycle whose input beat the pipe can take after its reset
    function void reset(longint first_taken);
      ctrl = 3'b011;
      node_id = 0;
      node_wide_hi = 0;
      node_wide_lo = 0;
      if_id = 0;
      match = MATCH_RESET;
      for (int a = COUNTER_FIRST; a <= COUNTER_LAST; a++)
        counter[a] = 0;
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
        REG_CTRL: ctrl = value[2:0];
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

    // record bytes, and which of them carry time
    function void build_record(packet p, parse_result r, longint sop_cycle, bit time_known, tod_t now,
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
          0: field = {32'h0, 2'b00, r.ttl, node_id};
          1: field = {32'h0, 8'h00, p.meta[7:0], if_id};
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
            field = {2'b00, r.ttl, node_wide_hi, node_wide_lo};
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
        expected[open_cycles[k] + LATENCY] = e;
      end
      open = 0;
    endfunction

    // the packet ended at eop; next_idle says whether the following input slot was idle
    function void finish(longint cycle, bit next_idle);
      parse_result r;
      bit [7:0] out_bytes[$];
      bit ignore_byte[$];
      bit [7:0] record[$];
      bit time_byte[$];
      int out_length;
      int in_beats;
      int out_beats;
      bit spill_drop;
      bit traced;
      bit time_known;
      tod_t now;
      int probe;
      packet p;
      longint sop_cycle;
      p = current;
      sop_cycle = open_sop;
      r = new();
      r.parse(p, match, ctrl[0]);
      if (gap && gap_beats < 3) begin
        r.decision = DECIDE_PASS;
        r.later = 0;
      end
      if (r.later)
        count(REG_OPT_LATER, sop_cycle);
      case (r.decision)
        DECIDE_MALFORMED: count(REG_MALFORMED, sop_cycle);
        DECIDE_UNSUPPORTED: count(REG_TRACE_UNSUPPORTED, sop_cycle);
        DECIDE_OVERFLOW: count(REG_TRACE_OVERFLOW, sop_cycle);
        DECIDE_TRACED: count(REG_PKT_TRACED, sop_cycle);
        default: ;
      endcase

      for (int n = 0; n < p.length; n++) begin
        out_bytes.push_back(p.bytes[n]);
        ignore_byte.push_back(0);
      end
      traced = r.decision == DECIDE_TRACED;
      probe = -1;
      if (r.decision == DECIDE_OVERFLOW)
        out_bytes[r.start + 6] |= 8'h04;
      if (traced) begin
        time_known = tod.unique_value();
        if (time_known)
          now = tod.at(sop_cycle);
        build_record(p, r, sop_cycle, time_known, now, record, time_byte);
        out_bytes[15][5:0] += 6'(r.length / 4);
        out_bytes[r.start + 3][6:0] += 7'(r.length);
        out_bytes[r.start + 7][6:0] -= 7'(r.length / 4);
        for (int n = record.size() - 1; n >= 0; n--) begin
          out_bytes.insert(r.start + 12, record[n]);
          ignore_byte.insert(r.start + 12, time_byte[n]);
        end
        if (!time_known) begin
          probe = probe_next++;
          probe_packet[probe] = p;
          probe_result[probe] = r;
          probe_cycle[probe] = sop_cycle;
          probes_open++;
        end
        if (ctrl[1]) begin
          if (time_known || tod.known)
            hist.update(sop_cycle, r.spi, delay_bin(transit_delay(time_known ? now.ns : tod.at(sop_cycle).ns, p.meta[63:32])),
                        clear_state(sop_cycle));
          else
            hist.update(sop_cycle, r.spi, 0, clear_state(sop_cycle));
        end
      end

      out_length = out_bytes.size();
      in_beats = open_cycles.size();
      out_beats = (out_length + 63) / 64;
      spill_drop = out_beats > in_beats && !next_idle;
      if (spill_drop)
        count(REG_SPILL_DROP, cycle);
      if (gap) begin
        for (int n = gap_beats * 64; n < out_length; n++)
          ignore_byte[n] = 1;
      end

      for (int k = 0; k < in_beats || (k == in_beats && out_beats > in_beats && !spill_drop); k++) begin
        expect_t e;
        longint slot;
        bit last;
        e = '{default: 0};
        e.probe = -1;
        last = spill_drop ? k == in_beats - 1 : k == out_beats - 1;
        slot = k < in_beats ? open_cycles[k] + LATENCY : open_cycles[in_beats - 1] + 1 + LATENCY;
        e.beat.valid = 1;
        e.beat.sop = k == 0;
        e.beat.eop = last;
        e.beat.err = last && (spill_drop || gap);
        e.beat.meta = k < in_beats ? p.meta_of(k) : 64'h0;
        if (last && !spill_drop)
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
        if (k == 0) begin
          e.probe = probe;
          e.traced = traced;
        end
        expected[slot] = e;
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
        return open_sop + LATENCY;
      return now + 1 + LATENCY;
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
