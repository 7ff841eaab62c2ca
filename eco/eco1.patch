ECO 1 of the OAM telemetry stamper, release 1.1: CTRL.bin_shift [6:4] scales the histogram delay bins.
make applies it with patch -p1 to a copy of rtl/ and tb/ in build/eco1/src.

diff -ruN a/rtl/oam_pipe.sv b/rtl/oam_pipe.sv
--- a/rtl/oam_pipe.sv
+++ b/rtl/oam_pipe.sv
@@ -41,6 +41,7 @@
   logic         stamp_en;
   logic         hist_en;
   logic         parity_invert;
+  logic [2:0]   bin_shift;
   logic [23:0]  node_id;
   logic [55:0]  node_id_wide;
   logic [15:0]  if_id;
@@ -221,6 +222,7 @@
     .node_id        (node_id),
     .node_id_wide   (node_id_wide),
     .if_id          (if_id),
+    .bin_shift      (bin_shift),
     .dec_sop        (dec_sop),
     .dec_traced     (dec_traced),
     .dec_place      (dec_place),
@@ -305,6 +307,7 @@
     .stamp_en       (stamp_en),
     .hist_en        (hist_en),
     .parity_invert  (parity_invert),
+    .bin_shift      (bin_shift),
     .node_id        (node_id),
     .node_id_wide   (node_id_wide),
     .if_id          (if_id),
diff -ruN a/rtl/pipe_regs.sv b/rtl/pipe_regs.sv
--- a/rtl/pipe_regs.sv
+++ b/rtl/pipe_regs.sv
@@ -10,6 +10,7 @@
   output logic        stamp_en,
   output logic        hist_en,
   output logic        parity_invert,
+  output logic [2:0]  bin_shift,
   output logic [23:0] node_id,
   output logic [55:0] node_id_wide,
   output logic [15:0] if_id,
@@ -104,6 +105,7 @@
       stamp_en <= 1'b1;
       hist_en <= 1'b1;
       parity_invert <= 1'b0;
+      bin_shift <= 3'd0;
       node_id <= 24'd0;
       node_id_wide <= 56'd0;
       if_id <= 16'd0;
@@ -119,6 +121,7 @@
             stamp_en <= request_wdata[0];
             hist_en <= request_wdata[1];
             parity_invert <= request_wdata[2];
+            bin_shift <= request_wdata[6:4];
           end
           ADDR_NODE_ID: begin
             node_id <= request_wdata[23:0];
@@ -163,7 +166,7 @@
     read_value = 32'd0;
     case (request_addr)
       ADDR_CTRL: begin
-        read_value = {29'd0, parity_invert, hist_en, stamp_en};
+        read_value = {25'd0, bin_shift, 1'b0, parity_invert, hist_en, stamp_en};
       end
       ADDR_NODE_ID: begin
         read_value = {8'd0, node_id};
diff -ruN a/rtl/record_builder.sv b/rtl/record_builder.sv
--- a/rtl/record_builder.sv
+++ b/rtl/record_builder.sv
@@ -15,6 +15,7 @@
   input  logic [23:0]       node_id,
   input  logic [55:0]       node_id_wide,
   input  logic [15:0]       if_id,
+  input  logic [2:0]        bin_shift,
 
   input  logic              dec_sop,
   input  logic              dec_traced,
@@ -62,31 +63,14 @@
 
   assign delay = delay_negative ? delay_wrapped : delay_plain;
 
-  // log2 bin
-  logic [3:0] bin_now;
-
-  always_comb begin
-    bin_now = 4'd0;
-    for (int b = 1; b < 15; b++) begin
-      if (delay[b]) begin
-        bin_now = 4'(b);
-      end
-    end
-    if (|delay[31:15]) begin
-      bin_now = 4'd15;
-    end
-  end
-
   logic [EXTRA:0][31:0] field_sec;
   logic [EXTRA:0][29:0] field_ns;
   logic [EXTRA:0][31:0] field_delay;
-  logic [EXTRA:0][3:0]  field_bin;
 
   always_ff @(posedge clk) begin
     field_sec[0]   <= delay_sec;
     field_ns[0]    <= delay_ns;
     field_delay[0] <= delay;
-    field_bin[0]   <= bin_now;
   end
 
   for (genvar e = 1; e <= EXTRA; e++) begin : g_extra
@@ -94,7 +78,6 @@
       field_sec[e]   <= field_sec[e - 1];
       field_ns[e]    <= field_ns[e - 1];
       field_delay[e] <= field_delay[e - 1];
-      field_bin[e]   <= field_bin[e - 1];
     end
   end
 
@@ -151,9 +134,39 @@
     end
   end
 
+  // log2 bin of the held delay, at the configured scale
+  // The bin is taken from the delay register in the next cycle, not from the select
+  // ahead of it, so that the compares, the shift and the encode have a whole period.
+  // delay_reach[k] is set for a delay of 2^k ns or more, and bin b for 2^(b + s) ns or
+  // more, so the bin is the count of set bin_reach bits.
+  logic [22:1] delay_reach;
+  logic [15:1] bin_reach;
+  logic [3:0]  bin_now;
+
+  always_comb begin
+    for (int k = 1; k <= 22; k++) begin
+      delay_reach[k] = |(field_delay[EXTRA] >> k);
+    end
+  end
+
+  always_comb begin
+    for (int b = 1; b <= 15; b++) begin
+      bin_reach[b] = delay_reach[b + int'(bin_shift)];
+    end
+  end
+
+  assign bin_now[3] = bin_reach[8];
+  assign bin_now[2] = bin_reach[12] | (bin_reach[4] & ~bin_reach[8]);
+  assign bin_now[1] = bin_reach[14] | (bin_reach[10] & ~bin_reach[12]) | (bin_reach[6] & ~bin_reach[8])
+                    | (bin_reach[2] & ~bin_reach[4]);
+  assign bin_now[0] = bin_reach[15] | (bin_reach[13] & ~bin_reach[14]) | (bin_reach[11] & ~bin_reach[12])
+                    | (bin_reach[9] & ~bin_reach[10]) | (bin_reach[7] & ~bin_reach[8])
+                    | (bin_reach[5] & ~bin_reach[6]) | (bin_reach[3] & ~bin_reach[4])
+                    | (bin_reach[1] & ~bin_reach[2]);
+
   always_ff @(posedge clk) begin
     upd_spi <= dec_spi;
-    upd_bin <= field_bin[EXTRA];
+    upd_bin <= bin_now;
   end
 
 endmodule
diff -ruN a/tb/oam_ref_pkg.sv b/tb/oam_ref_pkg.sv
--- a/tb/oam_ref_pkg.sv
+++ b/tb/oam_ref_pkg.sv
@@ -90,14 +90,14 @@
     return spi[23:16] ^ spi[15:8] ^ spi[7:0];
   endfunction
 
-  function automatic int delay_bin(longint delay);
-    int bin;
-    if (delay < 2)
+  function automatic int delay_bin(longint delay, int shift);
+    int log2;
+    if (delay < (longint'(2) << shift))
       return 0;
-    bin = 0;
-    while (bin < 15 && (delay >> (bin + 1)) != 0)
-      bin++;
-    return bin;
+    log2 = 0;
+    while ((delay >> (log2 + 1)) != 0)
+      log2++;
+    return log2 - shift < 15 ? log2 - shift : 15;
   endfunction
 
   function automatic bit trace_bit(bit [23:0] trace_type, int n);
@@ -195,6 +195,11 @@
     function bit [7:0] at(int n);
       return n < bytes.size() ? bytes[n] : 8'h00;
     endfunction
+
+    // the unused bytes of the last beat are no part of the packet and read as zero
+    function bit [7:0] held(int n);
+      return n < length ? at(n) : 8'h00;
+    endfunction
   endclass
 
   // time of day, known from a snapshot whose core cycle lies in a window
@@ -295,7 +300,7 @@
 
       position = 22;
       while (position < WINDOW_BYTES) begin
-        if ({p.at(position + 2), p.at(position), p.at(position + 1)} == match) begin
+        if ({p.held(position + 2), p.held(position), p.held(position + 1)} == match) begin
           if (start < 0)
             start = position;
           else
@@ -343,8 +348,17 @@
     longint unsigned miss_or_drop;
     longint unsigned loose_drop;
     longint last_performed[4];
+    longint last_possible[4];
     bit table_ready;
 
+    // Updates whose bin is one of several, because a CTRL write met the packet in the pipe.
+    // either holds, for each bin, how many of them may have counted there. Each one counts
+    // once in one of its bins, and an uncertain update that may also have been dropped is
+    // counted in either_loose rather than either_sure.
+    longint unsigned either[int];
+    longint unsigned either_sure;
+    longint unsigned either_loose;
+
     function new();
       reset();
     endfunction
@@ -361,16 +375,20 @@
       miss_or_drop = 0;
       loose_drop = 0;
       table_ready = 0;
-      foreach (last_performed[m])
-        last_performed[m] = -10;
+      clear_counts();
     endfunction
 
     function void clear_counts();
       count.delete();
       maybe.delete();
       settled.delete();
-      foreach (last_performed[m])
+      either.delete();
+      either_sure = 0;
+      either_loose = 0;
+      foreach (last_performed[m]) begin
         last_performed[m] = -10;
+        last_possible[m] = -10;
+      end
     endfunction
 
     function void write_entry(int way, int index, bit [31:0] value, bit invert);
@@ -399,12 +417,20 @@
       return parity_fault ? 2 : 0;
     endfunction
 
-    // an update issued for a packet whose sop was at the north pins in cycle
-    function void update(longint cycle, bit [23:0] spi, int bin, int clear_state);
-      int set;
-      int found;
+    // the table as a packet's update finds it: -1 before the table is ready, else as lookup
+    function int look(bit [23:0] spi, output int set);
+      set = 0;
+      if (!table_ready)
+        return -1;
+      return lookup(spi, set);
+    endfunction
+
+    // an update issued for a packet whose sop was at the north pins in cycle, with the outcome
+    // of its lookup; its bin is one of those allowed
+    function void update(longint cycle, int found, int set, bit [15:0] allowed, int clear_state);
+      int bin;
       int memory;
-      if (!table_ready) begin
+      if (found < 0) begin
         miss_or_drop++;
         return;
       end
@@ -413,7 +439,6 @@
         drop++;
         return;
       end
-      found = lookup(spi, set);
       if (found == 0) begin
         if (clear_state == 2)
           miss_or_drop++;
@@ -425,6 +450,13 @@
         parity++;
         return;
       end
+      if ($countones(allowed) > 1) begin
+        update_either(cycle, set, allowed, clear_state);
+        return;
+      end
+      for (int b = 0; b < 16; b++)
+        if (allowed[b])
+          bin = b;
       memory = bin / 4;
       if (clear_state == 2) begin
         if (expected(set, bin) + possible(set, bin) < COUNTER_MAX)
@@ -436,11 +468,57 @@
         drop++;
         return;
       end
+      if (last_possible[memory] == cycle - 1) begin
+        if (expected(set, bin) + possible(set, bin) < COUNTER_MAX)
+          maybe[set * 16 + bin] = possible(set, bin) + 1;
+        last_possible[memory] = cycle;
+        return;
+      end
       last_performed[memory] = cycle;
       if (expected(set, bin) < COUNTER_MAX)
         count[set * 16 + bin] = expected(set, bin) + 1;
     endfunction
 
+    // An uncertain bin can also leave it open which memory the update reaches, and so whether
+    // it or the next update meets the previous one's write cycle. Counters near saturation are
+    // not followed here, and the bench writes CTRL in traffic only on counters far from it.
+    function void update_either(longint cycle, int set, bit [15:0] allowed, int clear_state);
+      bit sure;
+      bit [3:0] memories;
+      sure = clear_state != 2;
+      for (int b = 0; b < 16; b++)
+        if (allowed[b] && clear_state != 2) begin
+          if (last_performed[b / 4] == cycle - 1) begin
+            allowed[b] = 0;
+            sure = 0;
+          end else if (last_possible[b / 4] == cycle - 1)
+            sure = 0;
+        end
+      if (allowed == 0) begin
+        drop++;
+        return;
+      end
+      memories = 0;
+      for (int b = 0; b < 16; b++)
+        if (allowed[b]) begin
+          either[set * 16 + b] = spread(set, b) + 1;
+          memories[b / 4] = 1;
+        end
+      if (sure)
+        either_sure++;
+      else
+        either_loose++;
+      if (clear_state == 2)
+        return;
+      for (int m = 0; m < 4; m++)
+        if (memories[m]) begin
+          if (sure && $countones(memories) == 1)
+            last_performed[m] = cycle;
+          else
+            last_possible[m] = cycle;
+        end
+    endfunction
+
     // a counter word written into the memory model, bypassing the pipe
     function void preload(int set, int bin, bit [31:0] value);
       count[set * 16 + bin] = value;
@@ -458,6 +536,10 @@
       return maybe.exists(set * 16 + bin) ? maybe[set * 16 + bin] : 0;
     endfunction
 
+    function longint unsigned spread(int set, int bin);
+      return either.exists(set * 16 + bin) ? either[set * 16 + bin] : 0;
+    endfunction
+
     function longint unsigned floor_of(int set, int bin);
       return settled.exists(set * 16 + bin) ? settled[set * 16 + bin] : 0;
     endfunction
@@ -468,10 +550,26 @@
     longint unsigned value;
   } count_event_t;
 
+  typedef struct {
+    longint request;
+    longint acknowledge;
+    bit [2:0] value;
+  } shift_write_t;
+
+  // a histogram update whose bin waits until no CTRL write can still meet its packet
+  typedef struct {
+    longint sop;
+    longint last;
+    longint delay;
+    int found;
+    int set;
+    int clear;
+  } bin_job_t;
+
   // one pipe: configuration, counters and the packet transform
   class pipe_model;
     int number;
-    bit [2:0] ctrl;
+    bit [6:0] ctrl;
     bit [23:0] node_id;
     bit [23:0] node_wide_hi;
     bit [31:0] node_wide_lo;
@@ -498,6 +596,14 @@
     longint clear_to;
     longint clear_loose_to;
 
+    // The shift before the first listed CTRL write, every later write with its request and
+    // acknowledge cycles, and the updates waiting for their bin. A packet in the pipe between
+    // a write's request and acknowledge may be binned with either value.
+    bit [2:0] shift_base;
+    shift_write_t shift_writes[$];
+    bit shift_hold;
+    bin_job_t bin_jobs[$];
+
     expect_t expected[longint];
     int probes_open;
     packet probe_packet[int];
@@ -516,7 +622,11 @@
 
     // first_taken is the first cycle whose input beat the pipe can take after its reset
     function void reset(longint first_taken);
-      ctrl = 3'b011;
+      ctrl = 7'h03;
+      shift_base = 0;
+      shift_writes.delete();
+      shift_hold = 0;
+      bin_jobs.delete();
       node_id = 0;
       node_wide_hi = 0;
       node_wide_lo = 0;
@@ -556,7 +666,7 @@
 
     function void write_register(int address, bit [31:0] value);
       case (address)
-        REG_CTRL: ctrl = value[2:0];
+        REG_CTRL: ctrl = {value[6:4], 1'b0, value[2:0]};
         REG_NODE_ID: node_id = value[23:0];
         REG_NODE_ID_WIDE_HI: node_wide_hi = value[23:0];
         REG_NODE_ID_WIDE_LO: node_wide_lo = value;
@@ -596,6 +706,48 @@
       return 1;
     endfunction
 
+    // a CTRL write is about to be requested, so no bin is chosen until its cycles are known
+    function void hold_bins();
+      shift_hold = 1;
+    endfunction
+
+    function void ctrl_written(longint request, longint acknowledge);
+      shift_writes.push_back('{request, acknowledge, ctrl[6:4]});
+      shift_hold = 0;
+    endfunction
+
+    // shifts that a packet may be binned with: a write acknowledged before its sop binds it,
+    // and a write requested while any of its beats is in the pipe leaves it open
+    function bit [7:0] shift_choices(longint sop, longint last);
+      bit [7:0] choices;
+      choices = 8'd1 << shift_base;
+      foreach (shift_writes[i]) begin
+        if (sop > shift_writes[i].acknowledge)
+          choices = 8'd1 << shift_writes[i].value;
+        else if (last + LATENCY >= shift_writes[i].request)
+          choices |= 8'd1 << shift_writes[i].value;
+        else
+          break;
+      end
+      return choices;
+    endfunction
+
+    // updates of packets that have left the pipe by cycle now
+    function void release_bins(longint now);
+      while (bin_jobs.size() != 0 && !shift_hold && bin_jobs[0].last + LATENCY < now) begin
+        bin_job_t job;
+        bit [7:0] choices;
+        bit [15:0] allowed;
+        job = bin_jobs.pop_front();
+        choices = shift_choices(job.sop, job.last);
+        allowed = 0;
+        for (int shift = 0; shift < 8; shift++)
+          if (choices[shift])
+            allowed[job.delay < 0 ? 0 : delay_bin(job.delay, shift)] = 1;
+        hist.update(job.sop, job.found, job.set, allowed, job.clear);
+      end
+    endfunction
+
     // record bytes, and which of them carry time
     function void build_record(packet p, parse_result r, longint sop_cycle, bit time_known, tod_t now,
                                ref bit [7:0] record[$], ref bit time_byte[$]);
@@ -639,6 +791,7 @@
 
     // in_* of one core cycle, as the bench drives it
     function void accept(longint cycle, beat_t in, packet p);
+      release_bins(cycle);
       if (ignore_inputs || cycle < take_from)
         return;
       if (waiting_eop_next) begin
@@ -719,6 +872,9 @@
       int probe;
       packet p;
       longint sop_cycle;
+      bin_job_t job;
+      bit binned;
+      binned = 0;
       p = current;
       sop_cycle = open_sop;
       r = new();
@@ -764,12 +920,14 @@
           probe_cycle[probe] = sop_cycle;
           probes_open++;
         end
-        if (ctrl[1]) begin
+        binned = ctrl[1];
+        if (binned) begin
+          job.sop = sop_cycle;
+          job.delay = -1;
           if (time_known || tod.known)
-            hist.update(sop_cycle, r.spi, delay_bin(transit_delay(time_known ? now.ns : tod.at(sop_cycle).ns, p.meta[63:32])),
-                        clear_state(sop_cycle));
-          else
-            hist.update(sop_cycle, r.spi, 0, clear_state(sop_cycle));
+            job.delay = transit_delay(time_known ? now.ns : tod.at(sop_cycle).ns, p.meta[63:32]);
+          job.found = hist.look(r.spi, job.set);
+          job.clear = clear_state(sop_cycle);
         end
       end
 
@@ -779,6 +937,10 @@
       spill_drop = out_beats > in_beats && !next_idle;
       if (spill_drop)
         count(REG_SPILL_DROP, cycle);
+      if (binned) begin
+        job.last = open_cycles[in_beats - 1] + (out_beats > in_beats && !spill_drop ? 1 : 0);
+        bin_jobs.push_back(job);
+      end
       if (gap) begin
         for (int n = gap_beats * 64; n < out_length; n++)
           ignore_byte[n] = 1;
diff -ruN a/tb/oam_stamper_tb.sv b/tb/oam_stamper_tb.sv
--- a/tb/oam_stamper_tb.sv
+++ b/tb/oam_stamper_tb.sv
@@ -522,8 +522,12 @@
   endtask
 
   task automatic pipe_write(int p, int address, bit [31:0] value);
+    if (address == REG_CTRL)
+      model[p].hold_bins();
     reg_write(pipe_address(p, address), value);
     model[p].write_register(address, value);
+    if (address == REG_CTRL)
+      model[p].ctrl_written(access_req_cycle, access_ack_cycle);
     if (address >= REG_TABLE && address < REG_TABLE + 'h200)
       table_written[p].push_back(address);
   endtask
@@ -765,6 +769,9 @@
     foreach (h.maybe[key])
       if (!((key / 16) inside {sets}))
         sets.push_back(key / 16);
+    foreach (h.either[key])
+      if (!((key / 16) inside {sets}))
+        sets.push_back(key / 16);
     foreach (h.entry[w, i])
       if (h.entry[w][i][32] && !(int'(h.entry[w][i][31:24]) inside {sets}))
         sets.push_back(h.entry[w][i][31:24]);
@@ -781,13 +788,15 @@
       expected_sum += h.count[key];
     foreach (h.maybe[key])
       maybe_sum += h.maybe[key];
+    expected_sum += h.either_sure;
+    maybe_sum += h.either_loose;
     foreach (sets[i])
       for (int bin = 0; bin < 16; bin++) begin
         longint unsigned want;
         longint unsigned extra;
         reg_read(pipe_address(p, REG_HIST + 16 * sets[i] + bin), value, $urandom_range(1));
         want = h.expected(sets[i], bin);
-        extra = h.possible(sets[i], bin);
+        extra = h.possible(sets[i], bin) + h.spread(sets[i], bin);
         actual_sum += value;
         if (value != want)
           differences = {differences, $sformatf(" set %0d bin %0d: %0d of %0d;", sets[i], bin, value, want)};
@@ -801,10 +810,11 @@
         int bin;
         set = (traffic_reads[n].address - REG_HIST) / 16;
         bin = (traffic_reads[n].address - REG_HIST) % 16;
-        if (traffic_reads[n].value > h.expected(set, bin) + h.possible(set, bin) ||
+        if (traffic_reads[n].value > h.expected(set, bin) + h.possible(set, bin) + h.spread(set, bin) ||
             traffic_reads[n].value < h.floor_of(set, bin))
           fail($sformatf("pipe %0d histogram set %0d bin %0d read during traffic: %0d outside %0d..%0d", p, set, bin,
-                         traffic_reads[n].value, h.floor_of(set, bin), h.expected(set, bin) + h.possible(set, bin)));
+                         traffic_reads[n].value, h.floor_of(set, bin),
+                         h.expected(set, bin) + h.possible(set, bin) + h.spread(set, bin)));
       end
     reg_read(pipe_address(p, REG_HIST_MISS), miss);
     reg_read(pipe_address(p, REG_HIST_DROP), drop);
@@ -1163,6 +1173,7 @@
     long_tlvs();
     tlv_chains();
     cut_options();
+    keys_past_end();
     for (int q = 0; q < 4; q++)
       tx.random_mix(q, 10);
   endtask
@@ -1245,9 +1256,75 @@
           o.option_class = ~o.option_class;
         tx.offer_plan(p, o);
       end
+
+    // A one-beat packet whose option header runs past its end, followed without the idle
+    // cycle by a packet of two beats. Nothing grows, so the first is still malformed.
+    for (int p = 0; p < 4; p++)
+      for (int n = 0; n < 4; n++) begin
+        option_plan o;
+        packet pk;
+        int start;
+        start = 22 + 4 * $urandom_range(9);
+        o = tx.plan_for(p, 0, 8);
+        o.lead.delete();
+        if (start > 22)
+          o.lead.push_back(start - 26);
+        o.length = start + 4 + $urandom_range(7);
+        if (o.length > 64)
+          o.length = 64;
+        pk = tx.build(o, p);
+        pk.meta[63:32] = tx.ingress_for(tx.random_delay(), tx.plan[p].size());
+        tx.send(p, pk, 0);
+        tx.offer(p, tx.untraced(p, 65 + $urandom_range(63)));
+      end
     drain();
   endtask
 
+  // TLV chains that end where the packet ends, with the next start at the end or one or two
+  // bytes before it, and the match value carried on into the unused bytes of the last beat.
+  // Unused bytes are no part of the packet, so none of these packets has an option. Each
+  // match value is used only where one of its nonzero bytes falls past the end.
+  task automatic keys_past_end();
+    bit [23:0] saved[4];
+    bit [23:0] values[3];
+    values = '{MATCH_RESET, 24'h00AB00, 24'h0000CD};
+    for (int p = 0; p < 4; p++)
+      saved[p] = model[p].match;
+    foreach (values[v]) begin
+      bit [7:0] key[3];
+      key = '{values[v][15:8], values[v][7:0], values[v][23:16]};
+      for (int p = 0; p < 4; p++)
+        pipe_write(p, REG_MATCH, values[v]);
+      for (int p = 0; p < 4; p++)
+        for (int start = 22; start <= 126; start += 4)
+          for (int held_bytes = 0; held_bytes < 3; held_bytes++) begin
+            option_plan o;
+            packet pk;
+            bit beyond;
+            beyond = 0;
+            for (int k = held_bytes; k < 3; k++)
+              if (key[k] != 0)
+                beyond = 1;
+            if (!beyond)
+              continue;
+            o = tx.plan_for(p, start + held_bytes, 8);
+            o.option = 0;
+            o.lead.delete();
+            if (start > 22)
+              o.lead.push_back(start - 26);
+            pk = tx.build(o, p);
+            for (int k = 0; k < 4; k++)
+              if (start + k < pk.bytes.size())
+                pk.bytes[start + k] = k < 3 ? key[k] : 8'h08;
+            pk.meta[63:32] = tx.ingress_for(tx.random_delay(), tx.plan[p].size());
+            tx.offer(p, pk);
+          end
+      drain();
+    end
+    for (int p = 0; p < 4; p++)
+      pipe_write(p, REG_MATCH, saved[p]);
+  endtask
+
   // chains of short TLVs up to an option anywhere in the window, some with keys one bit
   // away from the match value, under a random match value and then its complement
   task automatic tlv_chains();
@@ -1297,17 +1374,22 @@
 
   // TLVs that jump far ahead, over values that look like the option. The first of each group
   // lands the option on the last start in the window (byte 126), and the second from the
-  // second beat lands exactly one beat beyond it
+  // second beat lands exactly one beat beyond it. The last four, from the second beat, land
+  // 4, 8, 16 and 32 bytes beyond byte 126, over a look-alike of the option at byte 126.
   task automatic long_tlvs();
     for (int p = 0; p < 4; p++)
       for (int first = 0; first <= 96; first += 4)
-        for (int n = 0; n < 3; n++) begin
+        for (int n = 0; n < 7; n++) begin
           int lead[$];
           int length;
+          if (n >= 3 && first < 40)
+            continue;
           if (n == 0)
             length = 100 - first;
           else if (n == 1 && first >= 40)
             length = 164 - first;
+          else if (n >= 3)
+            length = 100 - first + (4 << (n - 3));
           else
             length = 64 + 4 * $urandom_range(15);
           if (first == 0)
@@ -1384,6 +1466,172 @@
     end
   endtask
 
+  // The bin shift cases count in a set of their own in pipes 1 and 2, whose table entries
+  // take ways that no other entry of the run holds.
+  localparam int SCALE_SET = 240;
+
+  function automatic bit [23:0] scale_spi(int p);
+    return {8'hB5, 8'h5C, 8'(p)};
+  endfunction
+
+  task automatic load_spare_entry(int p, bit [23:0] spi, int set);
+    int way;
+    way = model[p].hist.entry[0][spi_index(spi)][32] ? 1 : 0;
+    if (model[p].hist.entry[way][spi_index(spi)][32])
+      fail($sformatf("pipe %0d: no free way at table index %0d for %h", p, spi_index(spi), spi));
+    load_entry(p, way, spi, set);
+  endtask
+
+  // At every bin shift s, one packet on each side of the lowest and the highest bin boundary,
+  // 2^(s+1) and 2^(s+15) ns, one at the largest delay, and one at 2^s - 1 ns, whose log2 lies
+  // below the shift. Bins 1 and 14 then count one packet per shift and bins 0 and 15 two. The
+  // next shift is written once the packets have left the pipe, and the final readout holds
+  // the other bins of the set to the model.
+  task automatic bin_scale_boundaries();
+    int delays[6];
+    for (int shift = 0; shift < 8; shift++) begin
+      for (int p = 1; p <= 2; p++)
+        pipe_write(p, REG_CTRL, {25'd0, 3'(shift), 4'h3});
+      delays = '{(2 << shift) - 1, 2 << shift, (1 << (shift + 15)) - 1, 1 << (shift + 15), int'(NS_PER_SEC - 1),
+                 (1 << shift) - 1};
+      for (int p = 1; p <= 2; p++)
+        foreach (delays[n])
+          tx.send(p, tx.short_traced(p, 8, 0, scale_spi(p), delays[n]), 1);
+      wait_inputs_sent();
+      core_cycles(LATENCY + 2);
+    end
+    for (int p = 1; p <= 2; p++) begin
+      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET), 16, $sformatf("pipe %0d bin 0 of the boundary delays", p));
+      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 1), 8, $sformatf("pipe %0d bin 1 of the boundary delays", p));
+      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 14), 8, $sformatf("pipe %0d bin 14 of the boundary delays", p));
+      check_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 15), 16, $sformatf("pipe %0d bin 15 of the boundary delays", p));
+    end
+  endtask
+
+  // CTRL written in a stream of traced packets, one every two cycles, into the same set.
+  // Packets that left the pipe before the write's request count with the old shift, packets
+  // whose sop follows its acknowledge with the new one, and those between with either. Pipe 1
+  // goes from shift 5 to 2 and pipe 2 from 3 to 4, so that every shift bit changes in both,
+  // and the delays of 4,096 to 8,191 ns count in bin 12 - s, away from the boundary bins.
+  task automatic bin_scale_in_traffic();
+    localparam int PACKETS = 80;
+    int old_shift[1:2];
+    int new_shift[1:2];
+    longint request[1:2];
+    longint acknowledge[1:2];
+    longint first_sop;
+    int delay;
+    old_shift = '{5, 3};
+    new_shift = '{2, 4};
+    for (int p = 1; p <= 2; p++)
+      pipe_write(p, REG_CTRL, {25'd0, 3'(old_shift[p]), 4'h3});
+
+    delay = 4096 + $urandom_range(4095);
+    first_sop = cycle + 1;
+    for (int p = 1; p <= 2; p++)
+      for (int n = 0; n < PACKETS; n++)
+        tx.send(p, tx.short_traced(p, 8, 0, scale_spi(p), delay), 1);
+    core_cycles(30);
+    for (int p = 1; p <= 2; p++) begin
+      pipe_write(p, REG_CTRL, {25'd0, 3'(new_shift[p]), 4'h3});
+      request[p] = access_req_cycle;
+      acknowledge[p] = access_ack_cycle;
+    end
+    drain();
+
+    for (int p = 1; p <= 2; p++) begin
+      int old_side;
+      int new_side;
+      bit [31:0] old_count;
+      bit [31:0] new_count;
+      old_side = 0;
+      new_side = 0;
+      for (int n = 0; n < PACKETS; n++) begin
+        if (first_sop + 2 * n + LATENCY < request[p])
+          old_side++;
+        if (first_sop + 2 * n > acknowledge[p])
+          new_side++;
+      end
+      if (old_side == 0 || new_side == 0)
+        fail($sformatf("pipe %0d: the CTRL write did not fall inside the stream (%0d packets before it, %0d after it)",
+                       p, old_side, new_side));
+      reg_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 12 - old_shift[p]), old_count);
+      reg_read(pipe_address(p, REG_HIST + 16 * SCALE_SET + 12 - new_shift[p]), new_count);
+      $display("pipe %0d: CTRL written in traffic, %0d packets left the pipe before its request and %0d followed its acknowledge; %0d of %0d counted with the old shift",
+               p, old_side, new_side, old_count, PACKETS);
+      if (old_count < old_side || new_count < new_side || old_count + new_count != PACKETS)
+        fail($sformatf("pipe %0d: %0d packets counted with the old shift and %0d with the new, expected at least %0d and %0d of %0d",
+                       p, old_count, new_count, old_side, new_side, PACKETS));
+    end
+  endtask
+
+  // Table reads against a stream of lookups, one traced packet every two cycles. Every read
+  // finds a free table slot within two cycles, so none may displace an update.
+  task automatic table_reads_in_traffic();
+    localparam int PACKETS = 400;
+    bit [31:0] drops[4];
+    longint stream_end;
+    for (int p = 0; p < 4; p++)
+      reg_read(pipe_address(p, REG_HIST_DROP), drops[p]);
+    for (int p = 0; p < 4; p++)
+      for (int n = 0; n < PACKETS; n++)
+        tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, 2), tx.delay_in_bin(9)), 1);
+    stream_end = cycle + 2 * PACKETS;
+    core_cycles(20);
+    for (int n = 0; n < 16; n++) begin
+      // the reads arrive in both phases of the stream
+      repeat (n % 3)
+        reg_edge();
+      pipe_check(n % 4, REG_TABLE + 'h100 * (n / 4 % 2) + spi_index(tx.spi_for(n % 4, n / 4)));
+    end
+    if (access_ack_cycle > stream_end)
+      fail("the table reads ended after the stream of lookups");
+    drain();
+    for (int p = 0; p < 4; p++) begin
+      check_read(pipe_address(p, REG_HIST_DROP), drops[p], $sformatf("pipe %0d HIST_DROP after table reads in traffic", p));
+      check_read(pipe_address(p, REG_HIST + 16 * (16 * p + 2) + 9), 32'(model[p].hist.expected(16 * p + 2, 9)),
+                 $sformatf("pipe %0d counter of the lookups that met table reads", p));
+    end
+  endtask
+
+  // Clears started in different cycles, each after a nonzero word was loaded into the first
+  // and the last address of every counter memory, which must read zero once the clear ends
+  localparam int LAST_SET = 255;
+
+  task automatic clear_edges();
+    for (int round = 0; round < 3; round++) begin
+      bit [31:0] busy;
+      int polls;
+      drain();
+      for (int word = 0; word < 2; word++) begin
+        fakeram_256x128_preload::address = word == 0 ? 8'd0 : 8'(LAST_SET);
+        fakeram_256x128_preload::word = {4{32'h0001_0001 + 32'(round)}};
+        fakeram_256x128_preload::requests++;
+        core_cycles(2);
+      end
+      for (int p = 0; p < 4; p++) begin
+        repeat (round + p)
+          reg_edge();
+        reg_write(pipe_address(p, REG_HIST_CLEAR), 32'h1);
+        model[p].hist.clear_counts();
+      end
+      for (int p = 0; p < 4; p++) begin
+        polls = 0;
+        do begin
+          reg_read(pipe_address(p, REG_HIST_CLEAR), busy);
+          polls++;
+        end while (busy !== 0 && polls < 100);
+        if (busy !== 0)
+          fail($sformatf("pipe %0d: HIST_CLEAR stays busy in clear %0d", p, round));
+      end
+      for (int p = 0; p < 4; p++) begin
+        check_read(pipe_address(p, REG_HIST + 5 * round), 0, $sformatf("pipe %0d first word after clear %0d", p, round));
+        check_read(pipe_address(p, REG_HIST + 16 * LAST_SET + 15 - 5 * round), 0,
+                   $sformatf("pipe %0d last word after clear %0d", p, round));
+      end
+    end
+  endtask
+
   task automatic test_histogram();
     configure_pipes();
     anchor_time();
@@ -1475,6 +1723,7 @@
         tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, n % 2), 5000 + 1000 * n), 1);
       drain();
     end
+    clear_edges();
 
     // missing idle cycles on every counter memory of every pipe
     for (int p = 0; p < 4; p++)
@@ -1518,6 +1767,14 @@
         tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, n % 3), 64 + $urandom_range(191)), 1);
     for (int n = 0; n < 8; n++)
       read_in_traffic(n % 4, REG_HIST + 16 * (16 * (n % 4) + 3 + n / 4) + 6 + $urandom_range(1));
+    drain();
+    table_reads_in_traffic();
+
+    // bin shift
+    for (int p = 1; p <= 2; p++)
+      load_spare_entry(p, scale_spi(p), SCALE_SET);
+    bin_scale_boundaries();
+    bin_scale_in_traffic();
   endtask
 
   task automatic test_framing();
@@ -1686,6 +1943,8 @@
     bit [31:0] value;
     bit acked;
     configure_pipes();
+    for (int p = 0; p < 4; p++)
+      pipe_write(p, REG_CTRL, 32'h73);
     anchor_time();
     for (int p = 0; p < 4; p++)
       tx.random_mix(p, 40);
@@ -1721,10 +1980,19 @@
     spine_write(REG_STATUS, 32'h100);
     rejected_model = 0;
     wait_core_ready();
-    for (int p = 0; p < 4; p++)
+    for (int p = 0; p < 4; p++) begin
       check_read(pipe_address(p, REG_PKT_IN), 0, "PKT_IN after core reset");
+      check_read(pipe_address(p, REG_CTRL), 32'h3, "CTRL after core reset");
+    end
     configure_pipes();
     anchor_time();
+
+    // 200 to 250 ns is bin 7 at shift 0 and bin 0 at the shift 7 written before the reset
+    for (int p = 0; p < 4; p++)
+      tx.send(p, tx.short_traced(p, 8, 0, tx.spi_for(p, 0), 200 + $urandom_range(50)), 1);
+    drain();
+    for (int p = 0; p < 4; p++)
+      check_read(pipe_address(p, REG_HIST + 16 * (16 * p) + 7), 1, $sformatf("pipe %0d bin 7 after core reset", p));
     for (int p = 0; p < 4; p++)
       tx.random_mix(p, 15);
     drain();
@@ -1787,6 +2055,7 @@
     longint taken;
     string what;
 
+    pipe_write(round % 4, REG_CTRL, {25'd0, 3'(round + 1), 4'h3});
     padding = $urandom_range(34);
     for (int p = 0; p < 4; p++)
       while (tx.plan[p].size() < 30 + padding)
@@ -1884,6 +2153,7 @@
       rejected_model = 0;
     end
     wait_core_ready();
+    pipe_check(round % 4, REG_CTRL);
     drain();
   endtask
 
@@ -1894,6 +2164,8 @@
     longint cycle_at_reset;
     configure_pipes();
     pipe_write(2, REG_MATCH, 24'h02ABCD);
+    for (int p = 0; p < 4; p++)
+      pipe_write(p, REG_CTRL, {25'd0, 3'(2 * p + 1), 4'h3});
     spine_write(REG_SET_SEC_LO, $urandom);
     spine_write(REG_SET_NS, 32'd123_456_789);
     spine_write(REG_ADJ_NS, 32'(-5_000));
@@ -2174,6 +2446,7 @@
     bit [31:0] value;
     bit acked;
     configure_pipes();
+    pipe_write(1, REG_CTRL, 32'h53);
     anchor_time();
 
     // software turns the PLL off in mid-traffic, and it stays off
@@ -2195,6 +2468,7 @@
     wait_core_ready();
     spine_write(REG_STATUS, 32'h100);
     status_check(32'h001, "status after relock");
+    check_read(pipe_address(1, REG_CTRL), 32'h3, "CTRL after relock");
     configure_pipes();
     pipe_write(1, REG_MATCH, 24'h020001);
     anchor_time();
