--- a/tb/ixu_tb.sv
+++ b/tb/ixu_tb.sv
@@ -123,6 +123,8 @@
     int           due;
   } fill_job_t;
 
+  typedef logic [23:0] pool_t [$];
+
   typedef struct {
     int          id;
     logic [7:0]  addr;
@@ -713,6 +715,56 @@
   endfunction
 
   // ===========================================================================
+  // Cache sets
+  // ===========================================================================
+
+  function automatic logic [7:0] cache_set(input logic [23:0] instance_id);
+    return instance_id[7:0] ^ instance_id[15:8] ^ instance_id[23:16];
+  endfunction
+
+  // The instance with the tag of instance_id whose set is instance_id[7:0].
+  // A 1.0 pool passed through it keeps its sets, conflicts and tags.
+  function automatic logic [23:0] keep_set(input logic [23:0] instance_id);
+    return {instance_id[23:8], instance_id[7:0] ^ instance_id[15:8] ^ instance_id[23:16]};
+  endfunction
+
+  function automatic pool_t stride_pool(input logic [23:0] base, input int size, input logic [23:0] stride);
+    pool_t pool;
+    for (int k = 0; k < size; k++)
+      pool.push_back(base + 24'(k * stride));
+    return pool;
+  endfunction
+
+  function automatic pool_t pool_by_set(input logic [23:0] base, input int size, input logic [23:0] stride);
+    pool_t pool;
+    for (int k = 0; k < size; k++)
+      pool.push_back(keep_set(base + 24'(k * stride)));
+    return pool;
+  endfunction
+
+  // A lookup or fill that slips to ID[7:0] goes wrong only where ID[15:8] and
+  // ID[23:16] differ, so every pool instance must have them differ. A pool
+  // also has to span exactly the sets its run counts on (none given: any).
+  function automatic void check_pool(input string where, input pool_t pool, input int sets = 0);
+    bit used [256];
+    int count;
+    count = 0;
+    foreach (used[i])
+      used[i] = 1'b0;
+    foreach (pool[k]) begin
+      if (pool[k][15:8] == pool[k][23:16])
+        fail($sformatf("%s pool: instance %h has ID[15:8] equal to ID[23:16], so a set slip would not show",
+                       where, pool[k]));
+      if (!used[cache_set(pool[k])])
+        count++;
+      used[cache_set(pool[k])] = 1'b1;
+    end
+    if (sets > 0 && count != sets)
+      fail($sformatf("%s pool: %0d instances fall in %0d cache sets, the run needs %0d", where, pool.size(),
+                     count, sets));
+  endfunction
+
+  // ===========================================================================
   // Core-side model
   // ===========================================================================
 
@@ -740,7 +792,7 @@
     logic [23:0] instance_id;
     logic [7:0]  index;
     instance_id = entry_board[resolve_index].data[343:320];
-    index       = instance_id[7:0];
+    index       = cache_set(instance_id);
     hit_check_seen[slot(cycle)] = 1'b1;
     if (invalidate_cycle >= 0 && cycle - invalidate_cycle >= 0 && cycle - invalidate_cycle <= 3)
       hit_offsets[cycle - invalidate_cycle]++;
@@ -764,7 +816,7 @@
     logic [7:0]  index;
     int          offset;
     instance_id   = receive_data[407:384];
-    index         = instance_id[7:0];
+    index         = cache_set(instance_id);
     receive_valid = 1'b0;
     if (!(receive_expected && fill_outstanding && instance_id == fill_outstanding_id)) begin
       note($sformatf("fill response %h dropped", instance_id));
@@ -839,7 +891,7 @@
       if (free && intake < entry_board.size() && entry_board[intake].cycle < c) begin
         if (intake != resolve_index)
           fail("model: entry moved past the hit stage");
-        lookup_valid = cache_valid[entry_board[intake].data[327:320]] && !invalidate_now;
+        lookup_valid = cache_valid[cache_set(entry_board[intake].data[343:320])] && !invalidate_now;
         hit_state    = HIT_LOOKUP;
         moved        = 1'b1;
       end
@@ -1840,6 +1892,50 @@
   endtask
 
   // ===========================================================================
+  // Lookup streams
+  // ===========================================================================
+
+  // The first entries of the stream are offered one at a time, the rest back
+  // to back. HITS and MISSES are read before and after and must move as the
+  // model's do. The model's own counts are returned.
+  task automatic lookup_stream(input string name, input pool_t order, input int isolated,
+                               output int model_hits, output int model_misses);
+    logic [31:0] hits_before;
+    logic [31:0] misses_before;
+    logic [31:0] hits_after;
+    logic [31:0] misses_after;
+    int          hits_start;
+    int          misses_start;
+
+    check_counters({name, " stream start"});
+    axi_read(ADDR_COUNTERS + 8'(4 * COUNT_HITS), hits_before);
+    axi_read(ADDR_COUNTERS + 8'(4 * COUNT_MISSES), misses_before);
+    hits_start   = counter_model[COUNT_HITS];
+    misses_start = counter_model[COUNT_MISSES];
+
+    foreach (order[k]) begin
+      offer_entry(8'(k), order[k]);
+      if (k < isolated)
+        wait_quiet({name, " stream"});
+    end
+    check_counters({name, " stream"});
+    axi_read(ADDR_COUNTERS + 8'(4 * COUNT_HITS), hits_after);
+    axi_read(ADDR_COUNTERS + 8'(4 * COUNT_MISSES), misses_after);
+
+    model_hits   = counter_model[COUNT_HITS] - hits_start;
+    model_misses = counter_model[COUNT_MISSES] - misses_start;
+    if (hits_after - hits_before != model_hits || misses_after - misses_before != model_misses)
+      fail($sformatf("%s stream: the block counted %0d hits and %0d misses, the model %0d and %0d", name,
+                     hits_after - hits_before, misses_after - misses_before, model_hits, model_misses));
+    if (model_hits + model_misses != order.size())
+      fail($sformatf("%s stream: %0d hits and %0d misses for %0d lookups", name, model_hits, model_misses,
+                     order.size()));
+    $display("FIGURE %s_lookups %0d", name, order.size());
+    $display("FIGURE %s_hits %0d", name, hits_after - hits_before);
+    $display("FIGURE %s_misses %0d", name, misses_after - misses_before);
+  endtask
+
+  // ===========================================================================
   // Run: workload
   // ===========================================================================
 
@@ -1853,6 +1949,7 @@
     real  full_end;
 
     set_pool(24'h10_0000, 8, 24'h0000_0109);
+    check_pool("workload", auto_pool, 8);
     warm_pool(100);
     fill_rays(0, 63);
 
@@ -1905,10 +2002,27 @@
   // ===========================================================================
 
   task automatic run_latency();
-    int start;
-    int offset;
+    int    start;
+    int    offset;
+    pool_t misses;
+    pool_t stride;
+    pool_t stride_order;
+    int    hits;
+    int    missed;
 
-    set_pool(24'h20_0000, 6, 24'h0000_0101);
+    // Pools, with the stride of ID[23:8] in sets 1 to 16 under the hash
+    auto_pool = pool_by_set(24'h20_0000, 6, 24'h0000_0101);
+    for (int k = 0; k < 30; k++)
+      if (k % 4 == 3)
+        misses.push_back(keep_set(24'h21_0000 + 24'(k * 24'h0000_0203)));
+    for (int k = 0; k < 24; k++)
+      if (k % 3 == 0)
+        misses.push_back(keep_set(24'h22_0000 + 24'(k * 24'h0000_0301)));
+    for (int k = 1; k <= 16; k++)
+      stride.push_back(24'h00_0100 * 24'(k));
+    check_pool("latency", auto_pool, 6);
+    check_pool("latency misses", misses);
+    check_pool("stride", stride, 16);
     warm_pool(200);
     fill_rays(0, 31);
 
@@ -1925,7 +2039,7 @@
     start = current_cycle() + 2;
     for (int k = 0; k < 30; k++)
       offer_entry(8'($urandom_range(31, 0)),
-                  (k % 4 == 3) ? 24'h21_0000 + 24'(k * 24'h0000_0203) : auto_pool[k % 6], start + 16 * k);
+                  (k % 4 == 3) ? keep_set(24'h21_0000 + 24'(k * 24'h0000_0203)) : auto_pool[k % 6], start + 16 * k);
     for (int k = 0; k < 120; k++)
       offer_exit(8'($urandom_range(40, 0)), start + 4 * k);
     wait_quiet("partial load with misses");
@@ -1945,13 +2059,23 @@
     // Misses with a backlog behind them
     for (int k = 0; k < 24; k++)
       offer_entry(8'($urandom_range(31, 0)),
-                  (k % 3 == 0) ? 24'h22_0000 + 24'(k * 24'h0000_0301) : auto_pool[k % 6]);
+                  (k % 3 == 0) ? keep_set(24'h22_0000 + 24'(k * 24'h0000_0301)) : auto_pool[k % 6]);
     fill_latency_low  = 3;
     fill_latency_high = 12;
     wait_cycles(300);
     auto_exit = 1'b0;
     wait_quiet("phase changes");
 
+    // Stride through ID[23:8], four rounds: after the first round every
+    // lookup hits, where ID[7:0] as the set would miss them all
+    for (int round = 0; round < 4; round++)
+      foreach (stride[k])
+        stride_order.push_back(stride[k]);
+    lookup_stream("stride", stride_order, 0, hits, missed);
+    if (missed != stride.size() || hits != stride_order.size() - stride.size())
+      fail($sformatf("stride: the model counts %0d hits and %0d misses, the hash gives one miss for each of the %0d instances",
+                     hits, missed, stride.size()));
+
     if (uncontended_hits == 0)
       fail("no uncontended hit measured");
     if (restores_measured == 0)
@@ -1966,9 +2090,14 @@
   // ===========================================================================
 
   task automatic run_saturate();
-    int start;
+    int    start;
+    pool_t conflicts;
 
+    // Hits in eight sets, then misses that share two sets
     set_pool(24'h30_0000, 8, 24'h0000_0111);
+    conflicts = pool_by_set(24'h31_0000, 24, 24'h0000_0080);
+    check_pool("saturate", auto_pool, 8);
+    check_pool("saturate conflicts", conflicts, 2);
     warm_pool(150);
     fill_rays(0, 63);
 
@@ -1991,7 +2120,7 @@
              window_entries, window_exits, max_exit_wait);
 
     // Misses and conflicts
-    set_pool(24'h31_0000, 24, 24'h0000_0080);
+    auto_pool = conflicts;
     fill_latency_low  = 2;
     fill_latency_high = 10;
     max_exit_wait = 0;
@@ -2011,11 +2140,19 @@
   task automatic run_reentry();
     logic [23:0] first;
     logic [23:0] second;
+    logic [23:0] held;
     int          start;
     int          exits_before;
+    pool_t       pair;
+    int          hits;
+    int          misses;
 
+    // Two instances on one set, and a third there whose fill is held
     first  = 24'h00_0105;
-    second = 24'h00_0205;
+    second = 24'h00_0206;
+    held   = 24'h05_0A0B;
+    check_pool("reentry", {first, second}, 1);
+    check_pool("reentry held fill", {first, held}, 1);
 
     // One ray saved twice, then restored
     offer_entry(8'd5, first);
@@ -2029,14 +2166,14 @@
     offer_exit(8'd6);
     wait_quiet("back-to-back saves");
 
-    // Two instances on one cache set, alternating
-    for (int k = 0; k < 10; k++) begin
-      offer_entry(8'(10 + k), k[0] ? second : first);
-      wait_quiet("conflict");
-    end
-    for (int k = 0; k < 10; k++)
-      offer_entry(8'(10 + k), k[0] ? second : first);
-    wait_quiet("conflict burst");
+    // Two instances on one cache set, alternating, ten one at a time and ten
+    // back to back. The set holds first, so the pair starts with second and
+    // no lookup may hit.
+    for (int k = 0; k < 20; k++)
+      pair.push_back(k[0] ? first : second);
+    lookup_stream("pair", pair, 10, hits, misses);
+    if (hits != 0)
+      fail($sformatf("pair: the model counts %0d hits, the two instances share set %h", hits, cache_set(first)));
 
     // Exits of slots never saved
     for (int k = 0; k < 6; k++)
@@ -2077,7 +2214,7 @@
 
     // Exits keep flowing while an entry waits for its fill
     fill_release = 0;
-    offer_entry(8'd50, 24'h05_0505);
+    offer_entry(8'd50, held);
     offer_entry(8'd51, first);
     start = current_cycle();
     while (!fill_outstanding && current_cycle() - start < 200)
@@ -2115,10 +2252,11 @@
     logic [383:0] second_matrix;
 
     set_pool(24'h40_0000, 6, 24'h0000_0123);
+    target = 24'h41_0077;
+    check_pool("invalidate", {auto_pool, target}, 7);
     warm_pool(100);
 
     // Invalidate between a miss and its fill
-    target = 24'h41_0077;
     void'(memory_matrix(target));
     fill_release = 0;
     offer_entry(8'd1, target);
@@ -2134,7 +2272,7 @@
     if (counter_model[COUNT_DROPS] != 1 || counter_model[COUNT_FILLS] != 8)
       fail($sformatf("stale fill: model shows %0d drops and %0d fills", counter_model[COUNT_DROPS],
                      counter_model[COUNT_FILLS]));
-    if (!cache_valid[target[7:0]] || cache_matrix[target[7:0]] !== second_matrix)
+    if (!cache_valid[cache_set(target)] || cache_matrix[cache_set(target)] !== second_matrix)
       fail("stale fill: the second matrix was not the one used");
     offer_entry(8'd4, target);
     wait_quiet("hit after the second fill");
@@ -2204,8 +2342,15 @@
     int           start;
     int           id;
     logic [23:0]  target;
+    pool_t        targets;
 
     set_pool(24'h50_0000, 4, 24'h0000_0107);
+    for (int k = 0; k < 10; k++)
+      targets.push_back(24'h51_0000 + 24'(k * 24'h0000_0111));
+    check_pool("resets", auto_pool, 4);
+    check_pool("resets fills", {targets, 24'h52_00AA, 24'h52_00BB}, 12);
+    check_pool("resets traffic", stride_pool(24'h53_0000, 12, 24'h0000_1013), 12);
+    check_pool("reset sweeps", stride_pool(24'hB2_0000, 4, 24'h0000_0113), 4);
     warm_pool(100);
 
     // Core reset falling in each cycle around an entry and an exit
@@ -2226,7 +2371,7 @@
     fill_latency_low  = 2;
     fill_latency_high = 2;
     for (int k = 0; k < 10; k++) begin
-      target = 24'h51_0000 + 24'(k * 24'h0000_0111);
+      target = targets[k];
       offer_entry(8'(k), target);
       start = current_cycle();
       while (last_request_show < start && current_cycle() - start < 100)
@@ -2666,7 +2811,10 @@
     logic [351:0] entry;
     int           line;
     int           groups;
+    pool_t        specials;
 
+    specials = pool_by_set(24'h63_0000, 30, 24'h0000_0105);
+    check_pool("fpcorner", specials, 30);
     load_vectors();
     fill_latency_low  = 1;
     fill_latency_high = 2;
@@ -2729,13 +2877,13 @@
 
     // Random special values in matrices and rays
     for (int m = 0; m < 30; m++) begin
-      instance_id = 24'h63_0000 + 24'(m * 24'h0000_0105);
+      instance_id = specials[m];
       for (int e = 0; e < 12; e++)
         matrix[383 - 32 * e -: 32] = ($urandom_range(2, 0) == 0) ? random_float(110, 140) : special_float();
       memory_matrices[int'(instance_id)] = matrix;
     end
     for (int k = 0; k < 400; k++) begin
-      entry = make_entry(8'(k), 24'h63_0000 + 24'($urandom_range(29, 0) * 24'h0000_0105));
+      entry = make_entry(8'(k), specials[$urandom_range(29, 0)]);
       for (int e = 0; e < 6; e++)
         entry[319 - 32 * e -: 32] = ($urandom_range(2, 0) == 0) ? random_float(110, 140) : special_float();
       offer_entry_data(entry);
@@ -2786,6 +2934,7 @@
 
     // Traffic to move every counter
     set_pool(24'h70_0000, 6, 24'h0000_0131);
+    check_pool("axi", auto_pool, 6);
     warm_pool(100);
     fill_rays(0, 15);
     for (int k = 0; k < 20; k++)
@@ -2882,7 +3031,9 @@
   task automatic run_backpressure();
     int start;
 
-    set_pool(24'h80_0000, 16, 24'h0000_2011);
+    set_pool(24'h80_0200, 16, 24'h0000_2011);
+    check_pool("backpressure", auto_pool, 16);
+    check_pool("backpressure stretches", stride_pool(24'h81_0000, 40, 24'h0000_0713), 40);
     warm_pool(100);
     fill_rays(0, 63);
     fill_latency_low  = 1;
@@ -2908,7 +3059,7 @@
     check_counters("backpressure");
 
     // Ready low for one cycle at each point after an entry and an exit
-    set_pool(24'h80_0000, 16, 24'h0000_2011);
+    set_pool(24'h80_0200, 16, 24'h0000_2011);
     for (int k = 0; k < 24; k++) begin
       start = current_cycle() + 3;
       offer_entry(8'(k), auto_pool[k % 16], start);
@@ -2931,11 +3082,23 @@
   // ===========================================================================
 
   task automatic run_random();
+    logic [23:0] base;
+    int          size;
+    bit          conflict;
+
+    // Segment pools share one set or spread over as many as they hold
     set_pool(24'h90_0000, 8, 24'h0000_0155);
+    check_pool("random", auto_pool, 8);
+    for (int quarter = 0; quarter < 4; quarter++) begin
+      check_pool("random conflicts", pool_by_set(24'h90_0000 + 24'(quarter << 12), 48, 24'h0000_0100), 1);
+      check_pool("random spread", pool_by_set(24'h90_0000 + 24'(quarter << 12), 48, 24'h0000_0107), 48);
+    end
     warm_pool(200);
     for (int segment = 0; segment < 30; segment++) begin
-      set_pool(24'h90_0000 + 24'($urandom_range(3, 0) << 12), $urandom_range(48, 2),
-               24'($urandom_range(3, 1) == 1 ? 24'h0000_0100 : 24'h0000_0107));
+      base      = 24'h90_0000 + 24'($urandom_range(3, 0) << 12);
+      size      = $urandom_range(48, 2);
+      conflict  = $urandom_range(3, 1) == 1;
+      auto_pool = pool_by_set(base, size, conflict ? 24'h0000_0100 : 24'h0000_0107);
       auto_entry_pct    = $urandom_range(100, 10);
       auto_exit_pct     = $urandom_range(100, 10);
       auto_ray_low      = $urandom_range(40, 0);
@@ -3017,10 +3180,24 @@
     wait_quiet("entry after invalidate race");
   endtask
 
+  // One set for each offset, shared by the stall and phase variants
+  function automatic logic [23:0] race_target(input int offset, input int stall, input int phase);
+    return keep_set(24'hA1_0000 + 24'((offset + 8) * 24'h0000_0101 + stall * 24'h0000_8000 +
+                                      phase * 24'h0000_4000));
+  endfunction
+
   task automatic run_fillrace();
     logic [23:0] target;
+    pool_t       targets;
 
     set_pool(24'hA0_0000, 4, 24'h0000_0111);
+    check_pool("fillrace", auto_pool, 4);
+    for (int variant = 0; variant < 4; variant++) begin
+      targets.delete();
+      for (int offset = -8; offset <= 6; offset++)
+        targets.push_back(race_target(offset, variant / 2, variant % 2));
+      check_pool("fillrace targets", targets, 15);
+    end
     warm_pool(100);
     fill_latency_low  = 1;
     fill_latency_high = 1;
@@ -3029,7 +3206,7 @@
     for (int stall = 0; stall < 2; stall++)
       for (int phase = 0; phase < 2; phase++)
         for (int offset = -8; offset <= 6; offset++) begin
-          target = 24'hA1_0000 + 24'((offset + 8) * 24'h0000_0101 + stall * 24'h0000_8000 + phase * 24'h0000_4000);
+          target = race_target(offset, stall, phase);
           void'(memory_matrix(target));
           fill_release = 0;
           offer_entry(8'd1, target);
@@ -3079,7 +3256,7 @@
     pulse_core_reset(4);
     wait_cycles(4);
     for (int gap = PACE; gap <= PACE + 4; gap++) begin
-      target = 24'hA1_0000 + 24'(gap * 24'h0000_0101);
+      target = race_target(gap - 8, 0, 0);
       memory_matrices[int'(target)] = random_matrix();
       offer_entry(8'd14, target, current_cycle() + 2);
       offer_entry(8'd15, target, current_cycle() + 2 + gap);
