package oam_traffic_pkg;
  import oam_ref_pkg::*;

  class option_plan;
    int length = 150;
    int lead[$];
    bit [23:0] lead_key[$];
    bit option = 1;
    bit [15:0] option_class = 16'h0000;
    bit [7:0] option_type = 8'h01;
    bit [23:0] trace_type = 24'hC00000;
    int node_length = -1;
    int remaining = 20;
    int trace_data = 0;
    int tlv_length = -1;
    int nsh_extra = 0;
    int nsh_length = -1;
    bit later = 0;
    bit decoy = 0;
    int tail = 1;
    bit [5:0] ttl = 6'd40;
    bit [23:0] spi = 24'h123456;
    bit [15:0] ethertype = 16'h894F;
    bit [1:0] version = 0;
    bit [3:0] md_type = 2;
    bit [7:0] flags = 0;
  endclass

  // packets as the scheduler would offer them, queued per pipe
  class traffic_source;
    pipe_model model[4];
    tod_model tod;
    beat_t plan[4][$];
    packet plan_packet[4][$];
    longint cycle;
    int next_packet_id;

    function new(pipe_model models[4], tod_model shared_tod);
      model = models;
      tod = shared_tod;
      cycle = 0;
      next_packet_id = 0;
    endfunction

    // packet building
    function packet new_packet(int length, int p);
      packet pk;
      pk = new();
      pk.length = length;
      pk.bytes = new[64 * ((length + 63) / 64)];
      foreach (pk.bytes[n])
        pk.bytes[n] = 8'($urandom);
      pk.id = next_packet_id++;
      pk.meta = {32'($urandom_range(999_999_999)), 24'(pk.id), 8'($urandom)};
      return pk;
    endfunction

    function void put_ethernet(packet pk, bit [15:0] ethertype);
      for (int n = 0; n < 12; n++)
        pk.bytes[n] = 8'($urandom);
      pk.bytes[12] = ethertype[15:8];
      pk.bytes[13] = ethertype[7:0];
    endfunction

    function void put_nsh(packet pk, int nsh_length, bit [5:0] ttl, bit [23:0] spi, bit [1:0] version = 0,
                                    bit [3:0] md_type = 2);
      put_ethernet(pk, 16'(NSH_ETHERTYPE));
      pk.bytes[14] = {version, 2'b00, ttl[5:2]};
      pk.bytes[15] = {ttl[1:0], 6'(nsh_length)};
      pk.bytes[16] = {4'h0, md_type};
      pk.bytes[17] = 8'h03;
      pk.bytes[18] = spi[23:16];
      pk.bytes[19] = spi[15:8];
      pk.bytes[20] = spi[7:0];
      pk.bytes[21] = 8'($urandom_range(255, 1));
    endfunction

    function int put_tlv(packet pk, int at, bit [15:0] md_class, bit [7:0] md_type, int value_length);
      pk.bytes[at] = md_class[15:8];
      pk.bytes[at + 1] = md_class[7:0];
      pk.bytes[at + 2] = md_type;
      pk.bytes[at + 3] = {1'($urandom), 7'(value_length)};
      for (int n = 0; n < 4 * ((value_length + 3) / 4); n++)
        pk.bytes[at + 4 + n] = 8'($urandom);
      return at + 4 + 4 * ((value_length + 3) / 4);
    endfunction


    function packet build(option_plan plan_of, int p);
      packet pk;
      int position;
      int end_of_tlvs;
      int size;
      pk = new_packet(plan_of.length < 300 ? 300 : plan_of.length, p);
      put_nsh(pk, 0, plan_of.ttl, plan_of.spi, plan_of.version, plan_of.md_type);
      put_ethernet(pk, plan_of.ethertype);
      position = 22;
      foreach (plan_of.lead[i]) begin
        int value_end;
        if (i < plan_of.lead_key.size())
          value_end = put_tlv(pk, position, plan_of.lead_key[i][15:0], plan_of.lead_key[i][23:16], plan_of.lead[i]);
        else
          value_end = put_tlv(pk, position, 16'h0100 + 16'(i), 8'h22, plan_of.lead[i]);
        if (plan_of.decoy)
          for (int n = position + 4; n < value_end; n += 4) begin
            pk.bytes[n] = plan_of.option_class[15:8];
            pk.bytes[n + 1] = plan_of.option_class[7:0];
            pk.bytes[n + 2] = plan_of.option_type;
            pk.bytes[n + 3] = 8'h08;
          end
        position = value_end;
      end
      if (plan_of.option) begin
        int node_length;
        int option_length;
        node_length = plan_of.node_length >= 0 ? plan_of.node_length : record_length(plan_of.trace_type) / 4;
        option_length = plan_of.tlv_length >= 0 ? plan_of.tlv_length : 8 + plan_of.trace_data;
        void'(put_tlv(pk, position, plan_of.option_class, plan_of.option_type, 0));
        pk.bytes[position + 3] = {1'($urandom), 7'(option_length)};
        pk.bytes[position + 4] = 8'($urandom);
        pk.bytes[position + 5] = 8'($urandom);
        pk.bytes[position + 6] = {5'(node_length), plan_of.flags[3:1]};
        pk.bytes[position + 7] = {plan_of.flags[0], 7'(plan_of.remaining)};
        pk.bytes[position + 8] = plan_of.trace_type[23:16];
        pk.bytes[position + 9] = plan_of.trace_type[15:8];
        pk.bytes[position + 10] = plan_of.trace_type[7:0];
        pk.bytes[position + 11] = 8'($urandom);
        for (int n = 0; n < plan_of.trace_data; n++)
          pk.bytes[position + 12 + n] = 8'($urandom);
        position += 12 + plan_of.trace_data;
      end
      if (plan_of.later)
        position = put_tlv(pk, position, plan_of.option_class, plan_of.option_type, 8);
      for (int i = 0; i < plan_of.tail; i++)
        position = put_tlv(pk, position, 16'h0200, 8'h33, 4);
      end_of_tlvs = position;
      size = plan_of.nsh_length >= 0 ? plan_of.nsh_length : (end_of_tlvs - 14) / 4 + plan_of.nsh_extra;
      pk.bytes[15][5:0] = 6'(size);
      pk.set_length(plan_of.length);
      return pk;
    endfunction

    // a traced packet whose record length and trace type are chosen from the supported bits
    function bit [23:0] trace_type_for(int record_bytes, bit wide);
      case (record_bytes)
        4: return wide ? 24'h200000 : 24'h800000;
        8: return wide ? 24'h008000 : 24'hC00000;
        12: return wide ? 24'h808000 : 24'h380000;
        16: return wide ? 24'h308000 : 24'hF00000;
        20: return wide ? 24'h708000 : 24'hF80000;
        24: return wide ? 24'h788000 : 24'hFA0000;
        28: return 24'hBA8000;
        default: return 24'hFA8000;
      endcase
    endfunction

    function void send(int p, packet pk, int idle_after);
      int beats;
      beats = pk.beats();
      for (int k = 0; k < beats; k++) begin
        beat_t b;
        b.valid = 1;
        b.sop = k == 0;
        b.eop = k == beats - 1;
        b.err = 0;
        b.empty = k == beats - 1 ? 6'(64 * beats - pk.length) : 6'd0;
        b.data = pk.beat_data(k);
        b.meta = pk.meta_of(k);
        plan[p].push_back(b);
        plan_packet[p].push_back(k == 0 ? pk : null);
      end
      idle(p, idle_after);
    endfunction

    function void idle(int p, int cycles);
      for (int n = 0; n < cycles; n++) begin
        plan[p].push_back('0);
        plan_packet[p].push_back(null);
      end
    endfunction

    function bit has_option(int p, packet pk);
      parse_result r;
      r = new();
      r.parse(pk, model[p].match, model[p].ctrl[0], model[p].window);
      return r.start >= 0;
    endfunction

    // the scheduler's rule: one idle cycle after a packet with a trace option
    function void offer(int p, packet pk, int extra_idle = 0);
      send(p, pk, (has_option(p, pk) ? 1 : 0) + extra_idle);
    endfunction

    function bit [31:0] ingress_for(int delay, int ahead);
      tod_t now;
      longint value;
      if (!tod.unique_value())
        return 32'($urandom_range(999_999_999));
      now = tod.at(cycle + ahead + 1);
      value = longint'(now.ns) - delay;
      if (value < 0)
        value += NS_PER_SEC;
      return 32'(value);
    endfunction

    function int delay_in_bin(int bin);
      if (bin == 0)
        return $urandom_range(1);
      if (bin == 15)
        return 32768 + $urandom_range(200000);
      return (1 << bin) + $urandom_range((1 << bin) - 1);
    endfunction

    function int random_delay();
      return delay_in_bin($urandom_range(15));
    endfunction

    function packet untraced(int p, int length);
      option_plan o;
      packet pk;
      int kind;
      o = new();
      o.length = length;
      kind = $urandom_range(3);
      o.option = 0;
      o.spi = 24'($urandom);
      if (kind == 0)
        o.ethertype = 16'h0800;
      else if (kind == 1)
        o.md_type = 1;
      repeat ($urandom_range(4))
        o.lead.push_back($urandom_range(20));
      pk = build(o, p);
      if (has_option(p, pk))
        pk.bytes[12] = 8'h08;
      return pk;
    endfunction

    function packet traced(int p, int length, int record_bytes, bit wide, bit [23:0] spi, int delay, int ahead);
      option_plan o;
      packet pk;
      o = new();
      o.length = length;
      o.trace_type = trace_type_for(record_bytes, wide);
      o.remaining = 8 + $urandom_range(20);
      o.spi = spi;
      o.ttl = 6'($urandom);
      repeat ($urandom_range(2))
        o.lead.push_back(4 * $urandom_range(3));
      o.tail = length > 100 ? 1 : 0;
      pk = build(o, p);
      pk.meta[63:32] = ingress_for(delay, ahead);
      return pk;
    endfunction

    function packet probe(int p);
      option_plan o;
      packet pk;
      o = new();
      o.length = 40 + $urandom_range(8);
      o.trace_type = 24'h380000;
      o.spi = {16'hFFFF, 8'(p)};
      o.tail = 0;
      o.remaining = 30;
      pk = build(o, p);
      return pk;
    endfunction

    // traffic helpers
    function packet short_traced(int p, int record_bytes, bit wide, bit [23:0] spi, int delay);
      option_plan o;
      packet pk;
      o = new();
      o.length = 34 + $urandom_range(6);
      o.trace_type = trace_type_for(record_bytes, wide);
      o.remaining = 10 + $urandom_range(20);
      o.spi = spi;
      o.ttl = 6'($urandom);
      o.tail = 0;
      o.option_class = model[p].match[15:0];
      o.option_type = model[p].match[23:16];
      pk = build(o, p);
      pk.meta[63:32] = ingress_for(delay, plan[p].size());
      return pk;
    endfunction

    function void random_mix(int p, int packets);
      for (int n = 0; n < packets; n++) begin
        int kind;
        packet pk;
        kind = $urandom_range(5);
        if (kind <= 1)
          pk = untraced(p, 60 + $urandom_range(kind == 0 ? 100 : 1440));
        else if (kind == 2)
          pk = traced(p, 60 + $urandom_range(200), 4 * $urandom_range(8, 1), $urandom_range(1), spi_for(p, $urandom_range(7)),
                      random_delay(), plan[p].size());
        else
          pk = short_traced(p, 4 * $urandom_range(8, 1), $urandom_range(1), spi_for(p, $urandom_range(7)), random_delay());
        offer(p, pk, $urandom_range(3) == 0 ? $urandom_range(3) : 0);
      end
    endfunction

    function void tail_beats(int p, int cycles);
      for (int n = 0; n < cycles; n++) begin
        beat_t b;
        b = '0;
        b.valid = 1;
        b.data = {16{$urandom}};
        b.meta = {$urandom, $urandom};
        plan[p].push_back(b);
        plan_packet[p].push_back(null);
      end
    endfunction

    function void clear_plans();
      for (int p = 0; p < 4; p++) begin
        plan[p].delete();
        plan_packet[p].delete();
      end
    endfunction

    function void send_with_gap(int p, packet pk, int gap_after, int idle_after);
      int start_index;
      start_index = plan[p].size();
      send(p, pk, idle_after);
      plan[p].insert(start_index + gap_after, '0);
      plan_packet[p].insert(start_index + gap_after, null);
    endfunction

    function void send_cut(int p, packet pk, int beats_sent);
      int start_index;
      start_index = plan[p].size();
      send(p, pk, 0);
      while (plan[p].size() > start_index + beats_sent) begin
        void'(plan[p].pop_back());
        void'(plan_packet[p].pop_back());
      end
    endfunction

    function void stray(int p, bit eop);
      beat_t b;
      b = '0;
      b.valid = 1;
      b.eop = eop;
      b.data = {16{$urandom}};
      b.meta = {$urandom, $urandom};
      plan[p].push_back(b);
      plan_packet[p].push_back(null);
    endfunction

    function void offer_plan(int p, option_plan o, int extra_idle = 0);
      packet pk;
      pk = build(o, p);
      pk.meta[63:32] = ingress_for(random_delay(), plan[p].size());
      offer(p, pk, extra_idle);
    endfunction

    function option_plan plan_for(int p, int length, int record_bytes);
      option_plan o;
      o = new();
      o.length = length;
      o.trace_type = trace_type_for(record_bytes, 0);
      o.spi = spi_for(p, $urandom_range(5));
      o.option_class = model[p].match[15:0];
      o.option_type = model[p].match[23:16];
      o.tail = 0;
      return o;
    endfunction

    function bit [23:0] spi_for(int p, int n);
      return 24'((p + 1) * 24'h010203 + n * 24'h000111);
    endfunction
  endclass

endpackage
