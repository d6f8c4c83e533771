--- a/designs/rdu_part.json
+++ b/designs/rdu_part.json
@@ -50,7 +50,8 @@
       "+test=ring",
       "+test=link_reset",
       "+test=ring_reset",
-      "+test=stress"
+      "+test=stress",
+      "+test=partial"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/tulcea_rdu.json
+++ b/designs/tulcea_rdu.json
@@ -52,7 +52,8 @@
       "+test=ring",
       "+test=link_reset",
       "+test=ring_reset",
-      "+test=stress"
+      "+test=stress",
+      "+test=partial"
     ]
   },
   "spec": "doc/spec.rst",
--- a/model/rdu_ref_pkg.sv
+++ b/model/rdu_ref_pkg.sv
@@ -450,14 +450,20 @@
     function void data_beat(int group, logic [31:0] header, logic [255:0] data);
       int      id = group * GROUP_IDS + int'(header[7:0]);
       rdu_item item;
+      bit      unexpected;
 
       if (header[18]) begin
         report(group, $sformatf("beat 1 of ID %03x without its beat 0 (interface section 3)",
                                 id));
         return;
       end
-      item = due(id);
-      if (item == null || !item.is_read || item.started) begin
+      // A null handle is tested on its own, because the simulator dereferenced
+      // the right side of || here and crashed instead of reporting.
+      item       = due(id);
+      unexpected = item == null;
+      if (!unexpected)
+        unexpected = !item.is_read || item.started;
+      if (unexpected) begin
         report(group, $sformatf("data beat for ID %03x, which has no read response due%s", id,
                                 " (interface section 2.3)"));
         return;
@@ -481,6 +487,7 @@
         logic [31:0] lane = data[32*i +: 32];
         int          id   = group * GROUP_IDS + int'(lane[7:0]);
         rdu_item     item;
+        bit          unexpected;
 
         if (i >= count) begin
           if (lane != '0)
@@ -491,8 +498,11 @@
         if (!lane[31] || lane[30:12] != '0)
           report(group, $sformatf("completion lane %0d = %08x, expected valid bit and zero",
                                   i, lane));
-        item = due(id);
-        if (item == null || item.is_read) begin
+        item       = due(id);
+        unexpected = item == null;
+        if (!unexpected)
+          unexpected = item.is_read;
+        if (unexpected) begin
           report(group, $sformatf("completion for ID %03x, which has no completion due%s", id,
                                   " (interface section 2.3)"));
           continue;
--- a/signoff/tulcea_rdu.toml
+++ b/signoff/tulcea_rdu.toml
@@ -568,6 +568,47 @@
 # end bumps
 
 # ------------------------------------------------------------------------------
+# Partial responses
+# ------------------------------------------------------------------------------
+
+# The partial run of the bench measures the same targets as the base runs,
+# with partial responses among the read responses.
+
+[[goal]]
+figure = "bench_partial_link_gbyte_s"
+min    = 63.9
+
+[[goal]]
+figure = "bench_partial_first_beat_latency_cycles"
+max    = 13
+
+# Each planted fault must fail the partial run.
+
+[[fault]]
+patch = "tests/cases/partial_swapped_enables.patch"
+fails = "bench:run/test=partial"
+
+[[fault]]
+patch = "tests/cases/partial_without_control.patch"
+fails = "bench:run/test=partial"
+
+[[fault]]
+patch = "tests/cases/partial_control_kept.patch"
+fails = "bench:run/test=partial"
+
+[[fault]]
+patch = "tests/cases/partial_spare_ignored.patch"
+fails = "bench:run/test=partial"
+
+[[fault]]
+patch = "tests/cases/partial_one_beat.patch"
+fails = "bench:run/test=partial"
+
+[[fault]]
+patch = "tests/cases/partial_bubble.patch"
+fails = "bench:run/test=partial"
+
+# ------------------------------------------------------------------------------
 # Clock-domain crossings
 # ------------------------------------------------------------------------------
 
--- a/tb/rdu_bench_pkg.sv
+++ b/tb/rdu_bench_pkg.sv
@@ -87,6 +87,7 @@
     longint          delivered_rank [int];
     longint          deliveries;
     longint          beats_total;
+    bit              latency_partial;
 
     // fill and notice skid buffers, as the port transfers fill them: the
     // tracker bank (ID[1:0]) of each waiting request
@@ -847,7 +848,7 @@
         fail($sformatf("ring write of %s: error %0b rdata %08x lost %0b, expected success and zero",
                        register_name(node, address), error, seen, lost));
       else if (model.register_writable(node, address))
-        model.scratch[node] = wdata;
+        model.register_write(node, address, wdata);
     endtask
 
     // counters of the traffic just run; the link side must be idle
@@ -879,6 +880,7 @@
       traffic.error_permille     = 0;
       traffic.reserved_permille  = 0;
       traffic.cross_permille     = 0;
+      traffic.partial_permille   = 0;
       traffic.min_delay          = 120;
       traffic.read_cap           = 48;
       traffic.comp_cap           = 40;
@@ -911,13 +913,16 @@
       gbyte_s = real'(window_flits * FLIT_BYTES) / (real'(window_cycles) * period_ns);
     endtask
 
-    task throughput_run(spread_t spread, string figure);
+    task throughput_run(spread_t spread, string figure, int partial_permille = 0);
       real gbyte_s;
       real comp_share;
       real ids_per_comp;
       real mean_delay;
+      real partial_share;
+      real delay_limit;
 
       traffic_defaults(spread);
+      traffic.partial_permille = partial_permille;
       set_ready(READY_HIGH);
       start_traffic();
       measure_window(600, 4400, gbyte_s);
@@ -933,12 +938,22 @@
                test_name, comp_share, traffic.headers, ids_per_comp);
       $display("%s: fill to response %.0f cycles on average (at least 120), %0d slots padded",
                test_name, mean_delay, traffic.padded_slots);
+      partial_share = real'(traffic.partial_headers) / real'(traffic.read_headers);
+      if (partial_permille > 0)
+        $display("%s: partial responses %.1f%% of %0d read headers", test_name,
+                 100.0 * partial_share, traffic.read_headers);
       $display("FIGURE %s %.2f", figure, gbyte_s);
       if (gbyte_s < GOAL_GBYTE_S)
         fail($sformatf("%s %.2f GB/s, below %.1f", figure, gbyte_s, GOAL_GBYTE_S));
-      if (mean_delay >= 320.0)
-        fail($sformatf("fill to response %.0f cycles breaks the request-side condition",
-                       mean_delay));
+
+      // The 64 lines bound the fill-to-response time at the partition's rate
+      // of read responses. A DATA response takes five slots and a partial
+      // three, so the bound runs from 320 cycles for DATA alone to 192 for
+      // partials alone.
+      delay_limit = real'(DATA_LINES) * (5.0 - 2.0 * partial_share);
+      if (mean_delay >= delay_limit)
+        fail($sformatf("fill to response %.0f cycles breaks the request-side condition (%.0f)",
+                       mean_delay, delay_limit));
     endtask
 
     // ========================================================================
@@ -1056,18 +1071,41 @@
 
     // an uncontended read: header and quarters 0 to 2 in one flit, quarter 3 next
     function void send_uncontended(rdu_request read, int tag_header, int tag_next);
+      if (latency_partial) begin
+        send_uncontended_partial(read, tag_header, tag_next);
+        return;
+      end
       send_flit(make_flit(data_header(read.id, read.state), read.data[127:0],
                           read.data[255:128], read.data[383:256]), 0, tag_header);
       send_flit(make_flit(read.data[511:384], null_slot(), null_slot(), null_slot()),
                 0, tag_next);
     endfunction
 
+    // a partial response: header and both quarters in one flit, an empty flit next
+    function void send_uncontended_partial(rdu_request read, int tag_header, int tag_next);
+      logic [127:0] slots[$];
+      read.partial = 1'b1;
+      read.half    = read.core % 2;
+      read.enables = prng.next();
+      read.partial_slots(slots);
+      send_flit(make_flit(slots[0], slots[1], slots[2], null_slot()), 0, tag_header);
+      send_flit('0, 0, tag_next);
+    endfunction
+
     // a read header in slot 1 behind the header in slot 0, quarters 0 and 1
-    // in its flit, quarters 2 and 3 in the next
+    // in its flit, quarters 2 and 3 in the next; a partial response has both
+    // its quarters in that flit
     function void send_behind(logic [127:0] ahead, rdu_request read, int tag_header);
       logic [127:0] slots[$];
       slots.push_back(ahead);
-      read.response_slots(slots);
+      if (latency_partial) begin
+        read.partial = 1'b1;
+        read.half    = read.core % 2;
+        read.enables = prng.next();
+        read.partial_slots(slots);
+      end else begin
+        read.response_slots(slots);
+      end
       send_slots(slots, 0, tag_header);
     endfunction
 
@@ -1100,7 +1138,7 @@
       return int'(credit_delay[tag]) - idle_return;
     endfunction
 
-    task test_latency();
+    task test_latency(string figure = "first_beat_latency_cycles");
       int idle_limit[GROUPS] = '{9, 12, 12, 12};
       int busy_limit[GROUPS] = '{10, 13, 13, 13};
       int worst              = 0;
@@ -1225,7 +1263,7 @@
         end
       end
 
-      $display("FIGURE first_beat_latency_cycles %0d", worst);
+      $display("FIGURE %s %0d", figure, worst);
     endtask
 
     // ========================================================================
@@ -1714,10 +1752,11 @@
     endtask
 
     // Writeback 0x3C4 holds 64 reads of its line, which reserve every line of
-    // partition 3. A DATA header to an ID that is not outstanding then comes
-    // ahead of the writeback's completion. It takes no line, so it must not
-    // wait for one, and the completion and the reads behind it still leave.
-    task holds_bad_header_full();
+    // partition 3. A DATA or PARTIAL header to an ID that is not outstanding
+    // then comes ahead of the writeback's completion. It takes no line, so it
+    // must not wait for one, and the completion and the reads behind it still
+    // leave.
+    task holds_bad_header_full(bit partial = 1'b0);
       int           group    = 3;
       int           core     = 9;
       logic [45:0]  line     = 46'h3D8C8C9742FA;
@@ -1750,12 +1789,20 @@
         reads[i].response_slots(slots);
       send_slots(slots);
 
-      // header and quarters 0 to 2, then quarter 3 beside the completion
+      // header and all but its last quarter, then that quarter beside the completion
       stray = prng.flit();
-      send_flit(make_flit(data_header(stray_id, 6), stray[127:0], stray[255:128],
-                          stray[383:256]), 60, tag);
-      send_flit(make_flit(stray[511:384], comp_header(victim.id, 1, 0), null_slot(),
-                          null_slot()));
+      if (partial) begin
+        send_flit(make_flit(null_slot(), null_slot(),
+                            partial_header(stray_id, 6, 1'b1, 32'hffff_ffff), stray[127:0]),
+                  60, tag);
+        send_flit(make_flit(stray[255:128], comp_header(victim.id, 1, 0), null_slot(),
+                            null_slot()));
+      end else begin
+        send_flit(make_flit(data_header(stray_id, 6), stray[127:0], stray[255:128],
+                            stray[383:256]), 60, tag);
+        send_flit(make_flit(stray[511:384], comp_header(victim.id, 1, 0), null_slot(),
+                            null_slot()));
+      end
       wait_taken(tag);
       foreach (reads[i])
         if (first_beat_at.exists(reads[i].id))
@@ -2849,6 +2896,589 @@
 
 
     // ========================================================================
+    // Run: partial
+    // ========================================================================
+
+    function rdu_request new_partial(int group, bit half, logic [31:0] enables,
+                                     int core = -1, logic [45:0] line = '0);
+      rdu_request read = new_read(group, core, line);
+      read.partial = 1'b1;
+      read.half    = half;
+      read.enables = enables;
+      return read;
+    endfunction
+
+    // The link side must be idle, so that no queued flit meets the write.
+    task write_control(logic [31:0] wdata);
+      logic [31:0] seen;
+      bit          error;
+      bit          lost;
+      wait_idle(2000, "CONTROL write");
+      ring_access(1'b1, 0, REG_CONTROL, wdata, seen, error, lost);
+      if (lost || error || seen != '0)
+        fail($sformatf("ring write of node 0 CONTROL: error %0b rdata %08x lost %0b, %s",
+                       error, seen, lost, "expected success and zero"));
+      else
+        model.register_write(0, REG_CONTROL, wdata);
+      expect_register(0, REG_CONTROL);
+    endtask
+
+    // A PARTIAL header for an outstanding read, in every slot position. The
+    // two slots after it are a completion and a DATA header, and the read is
+    // answered later by DATA, so each must be taken as a header.
+    task partial_disabled(string what);
+      rdu_request   named[$];
+      rdu_request   reads[$];
+      rdu_request   dataless[$];
+      logic [127:0] slots[$];
+
+      for (int position = 0; position < 4; position++) begin
+        named.push_back(new_read(position));
+        reads.push_back(new_read((position + 1) % GROUPS));
+        dataless.push_back(new_dataless((position + 2) % GROUPS));
+      end
+      post_and_wait(named);
+      post_and_wait(reads);
+      post_and_wait(dataless);
+
+      for (int position = 0; position < 4; position++) begin
+        while (slots.size() % 4 != position)
+          slots.push_back(null_slot());
+        slots.push_back(partial_header(named[position].id, 5, position % 2, '1));
+        slots.push_back(comp_header(dataless[position].id, 1, position));
+        reads[position].response_slots(slots);
+      end
+      send_slots(slots);
+      wait_cycles(40);
+
+      slots.delete();
+      foreach (named[i])
+        named[i].response_slots(slots);
+      send_slots(slots);
+      wait_idle(1000, what);
+      expect_register(0, REG_DROPS);
+    endtask
+
+    // the header in slot position, its first quarter after it, the rest gap cycles late
+    function void send_partial_split(rdu_request read, int position, int gap);
+      logic [127:0] slots[$];
+      for (int s = 0; s < position; s++)
+        slots.push_back(null_slot());
+      read.partial_slots(slots);
+      while (slots.size() < 8)
+        slots.push_back(null_slot());
+      send_flit(make_flit(slots[0], slots[1], slots[2], slots[3]));
+      send_flit(make_flit(slots[4], slots[5], slots[6], slots[7]), gap);
+    endfunction
+
+    // both halves under enables all ones, zero, one quarter, single bytes and
+    // random, the header in every slot position
+    task partial_format();
+      logic [31:0]  patterns[$] = '{32'hffff_ffff, 32'h0000_0000, 32'h0000_ffff, 32'hffff_0000,
+                                   32'h8000_0001, 32'h0001_8000};
+      rdu_request   reads[$];
+      rdu_request   split[$];
+      rdu_request   lookalike;
+      rdu_request   dataless;
+      rdu_request   target;
+      logic [127:0] slots[$];
+      logic [127:0] junk;
+
+      for (int i = 0; i < 4; i++)
+        patterns.push_back(prng.next());
+      for (int half = 0; half < 2; half++)
+        foreach (patterns[i])
+          reads.push_back(new_partial((i + half) % GROUPS, half, patterns[i]));
+      post_and_wait(reads);
+      foreach (reads[i]) begin
+        while (slots.size() % 4 != i % 4)
+          slots.push_back(null_slot());
+        reads[i].partial_slots(slots);
+      end
+      send_slots(slots);
+      wait_idle(1000, "partial format");
+
+      // ignored header bits set, quarters that look like headers
+      dataless  = new_dataless(1);
+      target    = new_read(1);
+      lookalike = new_partial(1, 1'b1, 32'hffff_ffff);
+      lookalike.data[256 +: 128] = comp_header(dataless.id, 1, 3);
+      lookalike.data[384 +: 128] = data_header(target.id, 4);
+      post_and_wait({dataless, target, lookalike});
+      slots.delete();
+      lookalike.partial_slots(slots);
+      junk                 = prng.slot();
+      slots[0][107:32]     = junk[107:32];
+      send_slots(slots);
+      wait_cycles(40);
+      slots.delete();
+      target.response_slots(slots);
+      slots.push_back(comp_header(dataless.id, 1, 5));
+      send_slots(slots);
+      wait_idle(500, "partial quarters that look like headers");
+
+      // quarters that run on into a later flit
+      for (int position = 0; position < 4; position++)
+        for (int half = 0; half < 2; half++)
+          split.push_back(new_partial(position, half, prng.next()));
+      post_and_wait(split);
+      foreach (split[i])
+        send_partial_split(split[i], i / 2, i % 2 == 0 ? 2 : 9);
+      wait_idle(1000, "partial quarters in later flits");
+    endtask
+
+    // Every line of partition 0 first holds a full response, so that bytes a
+    // partial leaves alone differ from its own. Then 64 reads reserve every
+    // line, a 65th fill waits, and partials and DATA answer them.
+    task partial_lines();
+      int           group = 0;
+      rdu_request   reads[$];
+      rdu_request   extra;
+      logic [127:0] slots[$];
+
+      for (int i = 0; i < DATA_LINES; i++)
+        reads.push_back(new_read(group));
+      post_and_wait(reads);
+      foreach (reads[i])
+        reads[i].response_slots(slots);
+      send_slots(slots);
+      wait_idle(2000, "lines written in full");
+
+      reads.delete();
+      for (int i = 0; i < DATA_LINES; i++) begin
+        if (i % 4 == 3)
+          reads.push_back(new_read(group));
+        else
+          reads.push_back(new_partial(group, prng.below(2), prng.next()));
+      end
+      post_and_wait(reads);
+      extra = new_partial(group, 1'b0, prng.next());
+      post(extra);
+      wait_cycles(40);
+      if (extra.accepted >= 0)
+        fail("fill0: fill 65 accepted with every line reserved by reads");
+      expect_register(group + 1, REG_OCCUPANCY);
+
+      ready_mode[group] = READY_LOW;
+      slots.delete();
+      foreach (reads[i])
+        reads[i].answer_slots(slots);
+      send_slots(slots);
+      wait_cycles(200);
+      ready_mode[group] = READY_HIGH;
+      wait_accepted({extra});
+      slots.delete();
+      extra.partial_slots(slots);
+      send_slots(slots);
+      wait_idle(2000, "partials on reserved lines");
+      expect_register(group + 1, REG_OCCUPANCY);
+    endtask
+
+    // Second responses to one ID and responses of several IDs to one line
+    // arrive while the port is stalled, so the first responses' lines are
+    // still in the buffer when the later ones are decoded.
+    task partial_meetings();
+      int           group = 2;
+      logic [45:0]  line  = prng.line();
+      rdu_request   full_first;
+      rdu_request   partial_first;
+      rdu_request   same_half;
+      rdu_request   other_half;
+      rdu_request   dataless;
+      rdu_request   shared[$];
+      logic [127:0] slots[$];
+      logic [511:0] other;
+
+      full_first    = new_read(group, 1);
+      partial_first = new_partial(group, 1'b1, prng.next(), 1);
+      same_half     = new_partial(group, 1'b0, 32'hffff_ffff, 2);
+      other_half    = new_partial(group, 1'b0, prng.next(), 2);
+      dataless      = new_dataless(group, 3);
+      shared.push_back(new_read(group, 4, line));
+      shared.push_back(new_partial(group, 1'b0, prng.next(), 4, line));
+      shared.push_back(new_partial(group, 1'b1, prng.next(), 9, line));
+      shared.push_back(new_partial(group, 1'b0, 32'hffff_ffff, 4, line));
+      shared.push_back(new_read(group, 9, line));
+      post_and_wait({full_first, partial_first, same_half, other_half, dataless});
+      post_and_wait(shared);
+
+      ready_mode[group] = READY_LOW;
+      full_first.response_slots(slots);
+      partial_first.partial_slots(slots);
+      same_half.partial_slots(slots);
+      other_half.partial_slots(slots);
+      foreach (shared[i])
+        shared[i].answer_slots(slots);
+      send_slots(slots);
+      wait_cycles(30);
+
+      // partial after DATA, DATA after a partial, and two partials to one ID
+      other = prng.flit();
+      slots.delete();
+      slots.push_back(partial_header(full_first.id, 6, 1'b0, 32'hffff_ffff));
+      slots.push_back(other[127:0]);
+      slots.push_back(other[255:128]);
+      slots.push_back(data_header(partial_first.id, 7));
+      for (int q = 0; q < 4; q++)
+        slots.push_back(comp_header(dataless.id, 1, q));
+      slots.push_back(partial_header(same_half.id, 8, 1'b0, 32'hffff_ffff));
+      slots.push_back(other[383:256]);
+      slots.push_back(other[511:384]);
+      slots.push_back(partial_header(other_half.id, 9, 1'b1, 32'hffff_ffff));
+      slots.push_back(other[127:0]);
+      slots.push_back(other[255:128]);
+      send_slots(slots);
+      wait_cycles(40);
+      ready_mode[group] = READY_HIGH;
+      wait_delivered({full_first, partial_first, same_half, other_half}, 1000,
+                     "second responses to one ID");
+      send_slots({comp_header(dataless.id, 1, 10)});
+      wait_idle(1000, "partial meetings");
+      expect_register(group + 1, REG_ERRORS);
+    endtask
+
+    // held behind a writeback, and the two orders of a retirement and a
+    // partial in one flit
+    task partial_holds();
+      int           group = 3;
+      rdu_request   victim;
+      rdu_request   held_reads[$];
+      rdu_request   read;
+      rdu_request   victims[$];
+      rdu_request   released[$];
+      logic [127:0] slots[$];
+
+      victim = new_writeback(group, 2);
+      post_and_wait({victim});
+      held_reads.push_back(new_partial(group, 1'b0, prng.next(), 2, victim.line));
+      held_reads.push_back(new_partial(group, 1'b1, 32'hffff_ffff, 6, victim.line));
+      held_reads.push_back(new_read(group, 2, victim.line));
+      held_reads.push_back(new_partial(group, 1'b1, prng.next(), 2, victim.line));
+      post_and_wait(held_reads);
+      foreach (held_reads[i])
+        held_reads[i].answer_slots(slots);
+      send_slots(slots);
+      wait_cycles(60);
+      foreach (held_reads[i])
+        if (first_beat_at.exists(held_reads[i].id))
+          fail($sformatf("core3: read %03x delivered while writeback %03x is outstanding",
+                         held_reads[i].id, victim.id));
+      expect_register(group + 1, REG_HELD);
+      send_slots({comp_header(victim.id, 1, 1)});
+      wait_idle(500, "partials held behind a writeback");
+
+      // retirement first, then a partial of its line
+      victim = new_writeback(group, 4);
+      post_and_wait({victim});
+      read = new_partial(group, 1'b0, prng.next(), 6, victim.line);
+      post_and_wait({read});
+      slots.delete();
+      slots.push_back(comp_header(victim.id, 1, 2));
+      read.partial_slots(slots);
+      send_slots(slots);
+      wait_idle(500, "retirement then partial");
+
+      // partial first, retirement right after its quarters
+      victim = new_writeback(group, 4);
+      post_and_wait({victim});
+      read = new_partial(group, 1'b1, prng.next(), 6, victim.line);
+      post_and_wait({read});
+      slots.delete();
+      read.partial_slots(slots);
+      slots.push_back(comp_header(victim.id, 1, 3));
+      send_slots(slots);
+      wait_idle(500, "partial then retirement");
+
+      // one packed completion retires four writebacks, each releasing partials
+      for (int i = 0; i < 4; i++)
+        victims.push_back(make_request(group * GROUP_IDS + 8'h30 + i, ENTRY_WRITEBACK, 5,
+                                       prng.line()));
+      post_and_wait(victims);
+      for (int i = 0; i < 8; i++)
+        released.push_back(new_partial(group, i % 2, prng.next(), i % 3 == 0 ? 5 : 11,
+                                       victims[i / 2].line));
+      post_and_wait(released);
+      slots.delete();
+      foreach (released[i])
+        released[i].partial_slots(slots);
+      send_slots(slots);
+      wait_cycles(40);
+      send_slots({comp_header(victims[0].id, 4, 4)});
+      wait_idle(1000, "packed release of partials");
+    endtask
+
+    // 64 reads outstanding, 63 held behind writebacks. Partials to IDs that are
+    // not outstanding reads must take no line, so the 64th is still delivered.
+    task partial_errors();
+      int           group = 1;
+      rdu_request   old_read;
+      rdu_request   dataless;
+      rdu_request   victims[$];
+      rdu_request   reads[$];
+      rdu_request   last;
+      logic [127:0] slots[$];
+      int           wrong[$];
+
+      old_read = new_partial(group, 1'b0, prng.next());
+      dataless = new_dataless(group, 7);
+      post_and_wait({old_read, dataless});
+      old_read.partial_slots(slots);
+      send_slots(slots);
+      wait_idle(300, "old partial");
+
+      for (int i = 0; i < TABLE_DEPTH; i++)
+        victims.push_back(new_writeback(group));
+      post_and_wait(victims);
+      for (int i = 0; i < DATA_LINES - 1; i++)
+        reads.push_back(new_partial(group, i % 2, prng.next(), -1,
+                                    victims[i % TABLE_DEPTH].line));
+      last = new_partial(group, 1'b1, prng.next());
+      post_and_wait(reads);
+      post_and_wait({last});
+      slots.delete();
+      foreach (reads[i])
+        reads[i].partial_slots(slots);
+      send_slots(slots);
+      wait_cycles(100);
+
+      // a duplicate, a never-filled ID, a writeback ID and a dataless ID
+      wrong = '{old_read.id, traffic.error_id(group), victims[3].id, dataless.id};
+      slots.delete();
+      foreach (wrong[i]) begin
+        slots.push_back(partial_header(wrong[i], i, i % 2, 32'hffff_ffff));
+        slots.push_back(comp_header(dataless.id, 1, 12));
+        slots.push_back(comp_header(victims[0].id, 1, 13));
+      end
+      last.partial_slots(slots);
+      send_slots(slots);
+      wait_cycles(100);
+      if (!first_beat_at.exists(last.id) || model.by_id.exists(last.id))
+        fail("the 64th partial was not delivered while 63 reads were held");
+      expect_register(group + 1, REG_ERRORS);
+      expect_register(group + 1, REG_HELD);
+      expect_register(group + 1, REG_OCCUPANCY);
+
+      slots.delete();
+      foreach (victims[i])
+        slots.push_back(comp_header(victims[i].id, 1, 1));
+      slots.push_back(comp_header(dataless.id, 1, 2));
+      send_slots(slots);
+      wait_idle(2000, "partials to IDs not outstanding");
+    endtask
+
+    // One DATA response and one partial for every partition, or two DATA
+    // responses, each with its last quarter gap cycles after the rest. All
+    // are delivered before the task returns.
+    task late_responses(int gap, bit data_only);
+      rdu_request late[$];
+
+      for (int g = 0; g < GROUPS; g++) begin
+        late.push_back(new_read(g));
+        if (data_only)
+          late.push_back(new_read(g));
+        else
+          late.push_back(new_partial(g, prng.below(2), prng.next()));
+      end
+      post_and_wait(late);
+      foreach (late[i])
+        if (late[i].partial)
+          send_partial_split(late[i], 2, gap);
+        else
+          send_split(late[i], 0, gap);
+      wait_delivered(late, 600, "last quarter late");
+    endtask
+
+    // Reads held behind writebacks take one more line of each partition at
+    // every step, up to 63, and late responses are sent at every fill level
+    // on the way. Two sets of DATA responses follow on the empty buffer, for
+    // the lines that held reads kept throughout.
+    task partial_late_quarters();
+      int           gap = 12;
+      rdu_request   victims[$];
+      logic [127:0] slots[$];
+
+      for (int g = 0; g < GROUPS; g++)
+        for (int i = 0; i < TABLE_DEPTH; i++)
+          victims.push_back(new_writeback(g));
+      post_and_wait(victims);
+
+      for (int step = 0; step < DATA_LINES - 1; step++) begin
+        rdu_request held[$];
+
+        late_responses(gap, 1'b0);
+        for (int g = 0; g < GROUPS; g++) begin
+          logic [45:0] line = victims[g * TABLE_DEPTH + step % TABLE_DEPTH].line;
+          if (step % 2 == 0)
+            held.push_back(new_read(g, -1, line));
+          else
+            held.push_back(new_partial(g, prng.below(2), prng.next(), -1, line));
+        end
+        post_and_wait(held);
+        slots.delete();
+        foreach (held[i])
+          held[i].answer_slots(slots);
+        send_slots(slots);
+      end
+
+      wait_cycles(40);
+      for (int node = 1; node < NODES; node++)
+        expect_register(node, REG_OCCUPANCY);
+      slots.delete();
+      foreach (victims[i])
+        slots.push_back(comp_header(victims[i].id, 1, 1));
+      send_slots(slots);
+      wait_idle(3000, "late quarters with held reads");
+
+      late_responses(gap, 1'b1);
+      late_responses(gap, 1'b1);
+      wait_idle(1000, "late quarters on the empty buffer");
+    endtask
+
+    // The header and first quarter are taken, the ring is reset, and the second
+    // quarter follows. Neither the response nor CONTROL may change.
+    task partial_ring_reset();
+      rdu_request      read = new_partial(3, 1'b1, prng.next());
+      rdu_ring_request waiting;
+      logic [127:0]    slots[$];
+      int              tag = new_tag();
+
+      post_and_wait({read});
+      slots.push_back(null_slot());
+      slots.push_back(null_slot());
+      read.partial_slots(slots);
+      while (slots.size() < 8)
+        slots.push_back(null_slot());
+      send_flit(make_flit(slots[0], slots[1], slots[2], slots[3]), 0, tag);
+      send_flit(make_flit(slots[4], slots[5], slots[6], slots[7]), 120);
+      wait_taken(tag);
+      wait_cycles(4);
+      bus.ring_rst_n = 1'b0;
+      wait_ring_cycles(2);
+      waiting = ring_post(1'b0, 0, REG_CONTROL, '0);
+      wait_ring_cycles(4);
+      #(2.9);
+      bus.ring_rst_n = 1'b1;
+      while (!waiting.done)
+        @(negedge bus.ring_clk);
+      if (waiting.lost || waiting.error || waiting.rdata != model.control)
+        fail($sformatf("first ring request after ring reset: CONTROL %08x error %0b lost %0b, %s",
+                       waiting.rdata, waiting.error, waiting.lost,
+                       $sformatf("expected %08x", model.control)));
+      wait_idle(1000, "partial across a ring reset");
+
+      // again under traffic with partial responses
+      traffic_defaults(SPREAD_EVEN);
+      traffic.partial_permille = 400;
+      traffic.hold_permille    = 300;
+      start_traffic();
+      wait_cycles(500);
+      ring_reset_once(5);
+      wait_cycles(300);
+      stop_traffic(4000, "ring reset under partial traffic");
+      traffic_on = 1'b0;
+      expect_register(0, REG_CONTROL);
+    endtask
+
+    // The header and first quarter are taken when the link is reset. After
+    // the release CONTROL is clear, the first slot is a header, and a PARTIAL
+    // header is dropped with the two slots after it read as headers.
+    task partial_link_reset();
+      rdu_request   read = new_partial(2, 1'b0, 32'hffff_ffff);
+      rdu_request   named;
+      rdu_request   dataless;
+      logic [127:0] slots[$];
+      int           tag = new_tag();
+
+      post_and_wait({read});
+      slots.push_back(null_slot());
+      slots.push_back(null_slot());
+      read.partial_slots(slots);
+      send_flit(make_flit(slots[0], slots[1], slots[2], slots[3]), 0, tag);
+      send_flit(make_flit(slots[4], null_slot(), null_slot(), null_slot()), 200);
+      wait_taken(tag);
+      wait_cycles(4);
+      link_garbage = 1'b1;
+      @(negedge bus.link_clk);
+      bus.link_rst_n = 1'b0;
+      #(period_ns * 0.3);
+      wait_cycles(2);
+
+      // offered throughout the reset, taken once it ends
+      named    = new_read(2, 6);
+      dataless = new_dataless(2, 6);
+      post(named);
+      post(dataless);
+      wait_ring_cycles(6);
+      expect_ring_error(1'b0, 0, REG_CONTROL, '0);
+      wait_ring_cycles(2);
+
+      slots.delete();
+      slots.push_back(partial_header(named.id, 3, 1'b0, 32'hffff_ffff));
+      slots.push_back(comp_header(dataless.id, 1, 4));
+      named.response_slots(slots);
+      @(negedge bus.link_clk);
+      #(period_ns * 0.2);
+      bus.link_rst_n = 1'b1;
+      link_garbage   = 1'b0;
+      wait_cycles(1);
+      send_slots(slots, 0, tag);
+      wait_taken(tag);
+      wait_accepted({named, dataless});
+      wait_idle(1000, "first flit after a link reset during a partial");
+      expect_register(0, REG_CONTROL);
+      expect_register(0, REG_DROPS);
+    endtask
+
+    task test_partial();
+      rdu_request   read;
+      logic [127:0] slots[$];
+
+      set_ready(READY_HIGH);
+      wait_credits(200);
+
+      // clear after reset, reserved kind
+      expect_register(0, REG_CONTROL);
+      partial_disabled("PARTIAL header with CONTROL.PARTIAL clear");
+
+      // bits 31:1 are dropped
+      write_control(32'hffff_ffff);
+      partial_format();
+      partial_lines();
+      partial_meetings();
+      partial_holds();
+      partial_errors();
+      holds_bad_header_full(1'b1);
+      partial_late_quarters();
+      wait_credits(200);
+      check_counters();
+
+      // clear again over the ring
+      write_control(32'h0000_0000);
+      partial_disabled("PARTIAL header after CONTROL.PARTIAL was cleared");
+      write_control(32'h0000_0001);
+
+      // latency and throughput
+      latency_partial = 1'b1;
+      test_latency("partial_first_beat_latency_cycles");
+      latency_partial = 1'b0;
+      throughput_run(SPREAD_EVEN, "partial_link_gbyte_s", 300);
+      traffic_on = 1'b0;
+      wait_credits(200);
+
+      // resets of either domain in the middle of a merge
+      partial_ring_reset();
+      partial_link_reset();
+      write_control(32'h0000_0001);
+      read = new_partial(0, 1'b1, prng.next());
+      post_and_wait({read});
+      read.partial_slots(slots);
+      send_slots(slots);
+      wait_idle(500, "partial after link reset");
+      wait_credits(200);
+      check_counters();
+    endtask
+
+    // ========================================================================
     // Runs
     // ========================================================================
 
@@ -2879,6 +3509,7 @@
         "link_reset": begin watchdog_limit = 60000;  test_link_reset(); end
         "ring_reset": begin watchdog_limit = 40000;  test_ring_reset(); end
         "stress":     begin watchdog_limit = 30000;  test_stress();     end
+        "partial":    begin watchdog_limit = 120000; test_partial();    end
         default:      fail($sformatf("unknown run +test=%s", test_name));
       endcase
 
--- a/tb/rdu_traffic_pkg.sv
+++ b/tb/rdu_traffic_pkg.sv
@@ -64,6 +64,9 @@
     longint       accepted = -1;
     bit           directed;
     rdu_run       run;
+    bit           partial;
+    bit           half;
+    logic [31:0]  enables;
 
     function int group();
       return id / GROUP_IDS;
@@ -79,6 +82,20 @@
       for (int q = 0; q < 4; q++)
         slots.push_back(data[128*q +: 128]);
     endfunction
+
+    // PARTIAL header and quarters 2*half and 2*half+1
+    function void partial_slots(ref logic [127:0] slots[$]);
+      slots.push_back(partial_header(id, state, half, enables));
+      for (int q = 2 * half; q < 2 * half + 2; q++)
+        slots.push_back(data[128*q +: 128]);
+    endfunction
+
+    function void answer_slots(ref logic [127:0] slots[$]);
+      if (partial)
+        partial_slots(slots);
+      else
+        response_slots(slots);
+    endfunction
   endclass
 
   // dataless requests and writebacks completed by one packed completion
@@ -133,6 +150,7 @@
     int           error_permille    = 0;
     int           reserved_permille = 0;
     int           cross_permille    = 0;
+    int           partial_permille  = 0;
     int           min_delay         = 120;
     int           read_cap          = 48;
     int           comp_cap          = 40;
@@ -161,6 +179,7 @@
     // statistics
     longint       headers;
     longint       read_headers;
+    longint       partial_headers;
     longint       comp_headers;
     longint       comp_ids;
     longint       error_headers;
@@ -408,7 +427,17 @@
       int         pick    = prng.below(count);
       rdu_request request = ready_reads[group][pick];
       ready_reads[group].delete(pick);
-      request.response_slots(slots);
+
+      // no draw at all while partials are off, so the base runs repeat
+      if (partial_permille > 0 && prng.chance(partial_permille)) begin
+        request.partial = 1'b1;
+        request.half    = prng.below(2);
+        request.enables = prng.next();
+        request.partial_slots(slots);
+        partial_headers++;
+      end else begin
+        request.response_slots(slots);
+      end
       delay_sum += now - request.accepted;
       delay_count++;
       read_headers++;
