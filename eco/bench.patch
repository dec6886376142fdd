--- a/tb/wleq_cluster_tb.sv
+++ b/tb/wleq_cluster_tb.sv
@@ -2446,32 +2446,41 @@
     queue_blocks(SETTLE_BLOCKS, plan());
     wait_blocks_done();
 
-    // Let the round run without traffic up to pair 120
-    updates = 0;
-    while (updates < 120 && cycle < max_cycles - 8000) begin
-      repeat (200) @(negedge clk);
-      axi_get(ADDR_UPDATES, updates);
+    // Time the update of pair 126 in revision B, which grants an update in the backlog after 12 cycles
+    if (expect_revision_b()) begin
+      time_target_update(126);
+      queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(4)));
+      wait_blocks_done();
     end
-    $display("cycle %0d: %0d updates granted, dense traffic starts", cycle, updates);
+    else begin
+
+      // Let the round run without traffic up to pair 120
+      updates = 0;
+      while (updates < 120 && cycle < max_cycles - 8000) begin
+        repeat (200) @(negedge clk);
+        axi_get(ADDR_UPDATES, updates);
+      end
+      $display("cycle %0d: %0d updates granted, dense traffic starts", cycle, updates);
 
-    // Dense blocks, two idle cycles once the update of pair 126 is due
-    attempts = 0;
-    dynamic_tail_gaps = 4;
-    started = block_count;
-    queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(-1)));
-    while (!target_seen && attempts < 14) begin
-      wait (block_count > started);
-      started++;
+      // Dense blocks, two idle cycles once the update of pair 126 is due
+      attempts = 0;
+      dynamic_tail_gaps = 4;
+      started = block_count;
       queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(-1)));
-      repeat (24) @(negedge clk);
-      axi_get(ADDR_UPDATES, updates);
-      dynamic_tail_gaps = (updates == 126) ? 2 : 4;
-      $display("cycle %0d: dense block %0d, UPDATES %0d, %0d idle cycles before its second half",
-               cycle, block_count - 1, updates, dynamic_tail_gaps);
-      attempts++;
+      while (!target_seen && attempts < 14) begin
+        wait (block_count > started);
+        started++;
+        queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(-1)));
+        repeat (24) @(negedge clk);
+        axi_get(ADDR_UPDATES, updates);
+        dynamic_tail_gaps = (updates == 126) ? 2 : 4;
+        $display("cycle %0d: dense block %0d, UPDATES %0d, %0d idle cycles before its second half",
+                 cycle, block_count - 1, updates, dynamic_tail_gaps);
+        attempts++;
+      end
+      queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(4)));
+      wait_blocks_done();
     end
-    queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(4)));
-    wait_blocks_done();
     if (target_block >= 0) begin
       slot = target_block % HISTORY;
       second = second_cycle[slot][126];
@@ -2485,9 +2494,13 @@
                pair_out_cycle[slot][126] - pair_out_cycle[(target_block - 1) % HISTORY][2]);
       if (pair_out_cycle[slot][126] - second != LATENCY + 2 || pair_out_cycle[slot][127] - second != LATENCY)
         fail("pair 126 was not granted 4 cycles after an update grant on its lane");
+      if (expect_revision_b() && pair_out_cycle[slot][126] - pair_out_cycle[(target_block - 1) % HISTORY][2] != 8)
+        fail("lane 2 was not held for exactly one update between pair 2 and pair 126");
     end
     else
       fail("the update of pair 126 never took the slot before its own filter");
+    if (expect_revision_b())
+      axi_expect(ADDR_PARK_OVERRUNS, 0);
     finish_run();
   endtask
 
@@ -3417,29 +3430,41 @@
     queue_blocks(SETTLE_BLOCKS, plan());
     wait_blocks_done();
 
-    // Let the round run without traffic up to pair 120
-    updates = 0;
-    while (updates < 120 && cycle < max_cycles - 8000) begin
-      repeat (200) @(negedge clk);
-      axi_get(ADDR_UPDATES, updates);
+    // Time the update of pair 127 in revision B, then restore the spacing for the next round
+    if (expect_revision_b()) begin
+      time_target_update(127);
+      queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(4)));
+      do
+        axi_get(ADDR_UPDATES, updates);
+      while (updates < 128 && cycle < max_cycles - 8000);
+      axi_write(ADDR_UPDATE_SPACING, 32);
     end
-    $display("cycle %0d: %0d updates granted, dense traffic starts", cycle, updates);
+    else begin
+
+      // Let the round run without traffic up to pair 120
+      updates = 0;
+      while (updates < 120 && cycle < max_cycles - 8000) begin
+        repeat (200) @(negedge clk);
+        axi_get(ADDR_UPDATES, updates);
+      end
+      $display("cycle %0d: %0d updates granted, dense traffic starts", cycle, updates);
 
-    // Dense blocks, two idle cycles once the update of pair 127 is due
-    attempts = 0;
-    dynamic_tail_gaps = 4;
-    started = block_count;
-    queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(-1)));
-    while (target_block < 0 && attempts < 14) begin
-      wait (block_count > started);
-      started++;
+      // Dense blocks, two idle cycles once the update of pair 127 is due
+      attempts = 0;
+      dynamic_tail_gaps = 4;
+      started = block_count;
       queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(-1)));
-      repeat (24) @(negedge clk);
-      axi_get(ADDR_UPDATES, updates);
-      dynamic_tail_gaps = (updates == 127) ? LANE3_GAPS : 4;
-      $display("cycle %0d: dense block %0d, UPDATES %0d, %0d idle cycles before its second half",
-               cycle, block_count - 1, updates, dynamic_tail_gaps);
-      attempts++;
+      while (target_block < 0 && attempts < 14) begin
+        wait (block_count > started);
+        started++;
+        queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(-1)));
+        repeat (24) @(negedge clk);
+        axi_get(ADDR_UPDATES, updates);
+        dynamic_tail_gaps = (updates == 127) ? LANE3_GAPS : 4;
+        $display("cycle %0d: dense block %0d, UPDATES %0d, %0d idle cycles before its second half",
+                 cycle, block_count - 1, updates, dynamic_tail_gaps);
+        attempts++;
+      end
     end
 
     // Run until the capture of the target block shows in the taps
@@ -3456,10 +3481,783 @@
       for (int p = 124; p < 127; p++)
         if (!pair_seen[slot][p] || pair_out_cycle[slot][p] >= pair_out_cycle[slot][127])
           fail($sformatf("pair 127 out before pair %0d, so its lane was not held by the update", p));
+      if (expect_revision_b()) begin
+        if (first - second_cycle[slot][126] != LATENCY || pair_out_cycle[slot][127] - first != 3)
+          fail("pair 127 was not granted 4 cycles after an update grant in the cycle before its completion");
+        if (pair_out_cycle[slot][127] - pair_out_cycle[(target_block - 1) % HISTORY][3] != 8)
+          fail("lane 3 was not held for exactly one update between pair 3 and pair 127");
+      end
       $display("lane3_block_start: %0d tap rounds, the last from block %0d", rounds_found, round_block);
       if (round_block != target_block)
         fail($sformatf("tap round after the update of pair 127 from block %0d, not %0d", round_block, target_block));
     end
+    if (expect_revision_b())
+      axi_expect(ADDR_PARK_OVERRUNS, 0);
+    finish_run();
+  endtask
+
+  // Tap updates at the smallest spacings during backlogs
+
+  // Blocks of the run, and the whole blocks over which it measures the rate
+  localparam int STARVATION_BLOCKS = 52;
+  localparam int STARVATION_SPAN = 8192;
+  localparam int RATE_FROM_BLOCK = 20;
+  localparam int RATE_BLOCKS = 30;
+
+  // UPDATE_SPACING steps from 32 to 35 every 8 blocks from block 28
+  // In a backlog every lane is granted once in 4 cycles, so at one spacing each request meets its lane in
+  // the same phase. The steps move that phase through all 4, which a mask one cycle early or late needs to
+  // show. Each step is written just after UPDATES has counted a grant, well before the next request,
+  // because the spacing check in wleq_update_req compares with the register as it stands.
+  localparam int SPACING_STEP_FROM = 28;
+  localparam int SPACING_STEP_BLOCKS = 8;
+
+  // Update timing in cycles of the input register
+  // An update of a round is pending UPDATE_SPACING + 3 cycles after the grant of the one before, and the
+  // first of a round at least 35 cycles after it. Revision B masks the lane of the pending update from its
+  // 13th pending cycle, and the wait bound follows from that rule (see run_starvation).
+  localparam int REQUEST_DELAY = 3;
+  localparam int REQUEST_AFTER_GRANT = 35;
+  localparam int MASK_AFTER_WAIT = 12;
+  localparam int UPDATE_WAIT_BOUND = 18;
+
+  // UPDATES read with ready_cycle r counts the grants up to cycle r - COUNT_DELAY
+  localparam int COUNT_DELAY = 2;
+
+  // Most timings of the update requests followed at once
+  localparam int TIMINGS = 64;
+
+  // One timing of the update requests that explains every pair grant so far
+  typedef struct {
+    bit revision_b;
+    bit between_rounds;
+    int pair;
+    int count;
+    int pending_early;
+    int pending_late;
+    bit pending_known;
+    int last_grant;
+    int wait_low;
+    int wait_high;
+    int known_wait;
+    int masked;
+  } update_timing_t;
+
+  longint starvation_base;
+  bit starvation_recording;
+  int starvation_written[STARVATION_BLOCKS][128];
+
+  // Record the input register cycle of every valid cycle of the run
+  task automatic record_starvation_input();
+    int block;
+    int t;
+    block = -1;
+    t = 0;
+    while (starvation_recording) begin
+      @(posedge clk);
+      if (bin_a_valid && bin_b_valid) begin
+        if (bin_block_start) begin
+          block++;
+          t = 0;
+          if (block == 0)
+            starvation_base = cycle;
+        end
+        if (block >= 0 && block < STARVATION_BLOCKS && t < 128)
+          starvation_written[block][t] = int'(cycle - starvation_base);
+        t++;
+      end
+    end
+  endtask
+
+  // Tell whether two timings act alike from the next cycle on
+  function automatic bit timings_alike(update_timing_t a, update_timing_t b, int now);
+    int hold;
+    hold = a.revision_b ? MASK_AFTER_WAIT : 0;
+    if (a.revision_b != b.revision_b || a.between_rounds != b.between_rounds || a.pair != b.pair
+        || a.count != b.count)
+      return 1'b0;
+    if (a.last_grant != b.last_grant && (a.last_grant + 3 > now || b.last_grant + 3 > now))
+      return 1'b0;
+    if (a.between_rounds && a.last_grant != b.last_grant
+        && (a.last_grant + REQUEST_AFTER_GRANT > now || b.last_grant + REQUEST_AFTER_GRANT > now))
+      return 1'b0;
+    if (!a.between_rounds && a.pending_late != b.pending_late
+        && (a.pending_late + hold > now || b.pending_late + hold > now))
+      return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Join two timings that act alike, keeping what holds for both
+  function automatic update_timing_t join_timings(update_timing_t a, update_timing_t b);
+    update_timing_t joined;
+    joined = a;
+    joined.pending_early = (a.pending_early < b.pending_early) ? a.pending_early : b.pending_early;
+    joined.pending_late = (a.pending_late > b.pending_late) ? a.pending_late : b.pending_late;
+    joined.pending_known = a.pending_known && b.pending_known && joined.pending_early == joined.pending_late;
+    joined.wait_low = (a.wait_low < b.wait_low) ? a.wait_low : b.wait_low;
+    joined.wait_high = (a.wait_high > b.wait_high) ? a.wait_high : b.wait_high;
+    joined.known_wait = (a.known_wait > b.known_wait) ? a.known_wait : b.known_wait;
+    joined.masked = (a.masked < b.masked) ? a.masked : b.masked;
+    return joined;
+  endfunction
+
+  // Updates requested at spacings of 32 to 35 while every block's backlog keeps the lanes busy. The run
+  // sees pair grants only on eq_ (17 cycles after the grant) and the update count in UPDATES. It follows
+  // every timing of the update requests that the dispatcher rule of each revision allows and that explains
+  // the grant of every cycle, so a grant that no timing explains fails the run.
+  //
+  // Wait bound of revision B: an update pending from cycle c masks its lane from cycle c + 12, so the
+  // lane's last pair is granted in cycle c + 11 at the latest and the lane is free by cycle c + 15. From
+  // the cycle F in which it is free, only the other three lanes take grants, each at most once in any 4
+  // cycles, so one of the cycles F to F + 3 has no eligible pair and grants the update. The wait, grant
+  // cycle minus first pending cycle, is therefore at most 12 + 3 + 3 = 18 cycles.
+  task automatic run_starvation();
+    string revision;
+    bit want_b;
+    logic [31:0] data;
+    longint finished;
+    int reported;
+    int counted;
+    bit just_counted;
+    int sample_cycle[$];
+    int sample_count[$];
+    int grant_lane[STARVATION_SPAN];
+    int grant_id[STARVATION_SPAN];
+    int lane_cycle[4][STARVATION_BLOCKS * 32];
+    int lane_id[4][STARVATION_BLOCKS * 32];
+    int lane_count[4];
+    int completed[4];
+    int granted[4];
+    int last_pair_grant[4];
+    bit waiting[4];
+    int head[4];
+    int pair;
+    int slot;
+    int grant;
+    int last_cycle;
+    int order_faults;
+    update_timing_t timings[$];
+    update_timing_t next_timings[$];
+    update_timing_t timing;
+    int dead_at[2];
+    string dead_reason[2];
+    int survivors[2];
+    int count_low;
+    int count_high;
+    int wait_low;
+    int wait_high;
+    int known_wait;
+    int masked;
+    int low_pointer;
+    int high_pointer;
+    int update_lane;
+    int previous_lane;
+    int masked_lane;
+    int expected;
+    bit pending;
+    bit free[4];
+    bit alive;
+    bit joined;
+    int first_out[STARVATION_BLOCKS];
+    int last_out[STARVATION_BLOCKS];
+    real rate_first;
+    real rate_last;
+    int latency;
+    int least_latency;
+    int longest_latency;
+    int margin_first;
+    int margin_second;
+    int margin;
+    int spacing;
+    int step;
+    int spacing_value[$];
+    int spacing_from[$];
+    int spacing_to[$];
+    int delays[$];
+    update_timing_t stepped[$];
+
+    revision = "A";
+    void'($value$plusargs("revision=%s", revision));
+    want_b = revision == "B";
+    $display("starvation: revision %s rule, %0d blocks at 15 valid cycles in 16", revision, STARVATION_BLOCKS);
+    max_cycles = cycle + 200 * STARVATION_BLOCKS + 5000;
+    start_run();
+    core_reset_release();
+    wait_init();
+
+    // Stream the blocks, read UPDATES throughout and record the input cycles
+    starvation_base = -1;
+    starvation_recording = 1'b1;
+    fork
+      record_starvation_input();
+    join_none
+    queue_blocks(STARVATION_BLOCKS, plan());
+    finished = -1;
+    reported = 0;
+    spacing_value.push_back(32);
+    spacing_from.push_back(-1000);
+    spacing_to.push_back(-1000);
+    counted = 0;
+    just_counted = 1'b0;
+    while (finished < 0 || cycle < finished + 300) begin
+      spacing = 32 + (block_count - SPACING_STEP_FROM + SPACING_STEP_BLOCKS) / SPACING_STEP_BLOCKS;
+      if (block_count >= SPACING_STEP_FROM && spacing <= 35 && spacing != spacing_value[spacing_value.size() - 1]
+          && just_counted) begin
+        spacing_from.push_back(int'(cycle - starvation_base));
+        axi_write(ADDR_UPDATE_SPACING, spacing);
+        spacing_to.push_back(int'(cycle - starvation_base));
+        spacing_value.push_back(spacing);
+        $display("cycle %0d: block %0d, UPDATE_SPACING %0d", cycle, block_count, spacing);
+      end
+      axi_get(ADDR_UPDATES, data);
+      just_counted = int'(data[15:0]) > counted;
+      counted = int'(data[15:0]);
+      if (starvation_base >= 0 && ready_cycle > starvation_base) begin
+        sample_cycle.push_back(int'(ready_cycle - starvation_base));
+        sample_count.push_back(int'(data[15:0]));
+      end
+      if (finished < 0 && plan_queue.size() == 0 && !stream_busy)
+        finished = cycle;
+      if (block_count >= reported + 10) begin
+        reported = block_count;
+        $display("cycle %0d: block %0d sent, UPDATES %0d", cycle, block_count, data[15:0]);
+      end
+    end
+    starvation_recording = 1'b0;
+    if (sample_cycle.size() == 0) begin
+      fail("no UPDATES read during the blocks");
+      finish_run();
+      return;
+    end
+    last_cycle = sample_cycle[sample_cycle.size() - 1] - COUNT_DELAY + 1;
+    if (last_cycle >= STARVATION_SPAN) begin
+      fail($sformatf("run of %0d cycles is longer than the recorded span", last_cycle));
+      last_cycle = STARVATION_SPAN - 1;
+    end
+    $display("starvation: %0d UPDATES reads, %0d tap updates granted", sample_cycle.size(), data[15:0]);
+
+    // List the completed pairs of each lane in completion order, the older pair of a cycle first
+    // Keep the loops over the blocks rolled, which Verilator would unroll into megabytes of C++
+    for (int lane = 0; lane < 4; lane++)
+      lane_count[lane] = 0;
+    /*verilator unroll_disable*/
+    for (int block = 0; block < STARVATION_BLOCKS; block++)
+      for (int t = 64; t < 128; t++)
+        for (int younger = 0; younger < 2; younger++) begin
+          pair = 254 - 2 * t + younger;
+          lane_cycle[pair % 4][lane_count[pair % 4]] = starvation_written[block][t];
+          lane_id[pair % 4][lane_count[pair % 4]] = block * 128 + pair;
+          lane_count[pair % 4]++;
+        end
+
+    // Take the grant cycle of every pair, 17 cycles before its output
+    for (int c = 0; c < STARVATION_SPAN; c++)
+      grant_lane[c] = -1;
+    /*verilator unroll_disable*/
+    for (int block = 0; block < STARVATION_BLOCKS; block++) begin
+      slot = block % HISTORY;
+      first_out[block] = STARVATION_SPAN;
+      last_out[block] = 0;
+      for (pair = 0; pair < 128; pair++) begin
+        if (!pair_seen[slot][pair]) begin
+          fail($sformatf("pair %0d of block %0d never out", pair, block));
+          continue;
+        end
+        grant = int'(pair_out_cycle[slot][pair] - 17 - starvation_base);
+        if (grant < 0 || grant >= STARVATION_SPAN) begin
+          fail($sformatf("pair %0d of block %0d granted outside the recorded span", pair, block));
+          continue;
+        end
+        if (grant_lane[grant] >= 0)
+          fail($sformatf("two pairs granted in cycle %0d", grant));
+        grant_lane[grant] = pair % 4;
+        grant_id[grant] = block * 128 + pair;
+        if (grant < first_out[block])
+          first_out[block] = grant;
+        if (grant > last_out[block])
+          last_out[block] = grant;
+      end
+    end
+
+    // Follow the timings of both rules cycle by cycle
+    for (int rule = 0; rule < 2; rule++) begin
+      timing = '{revision_b: rule == 1, between_rounds: 1'b1, pair: 0, count: 0, pending_early: 0,
+                 pending_late: 0, pending_known: 1'b0, last_grant: -1000, wait_low: 0, wait_high: 0,
+                 known_wait: 0, masked: 0};
+      timings.push_back(timing);
+      dead_at[rule] = -1;
+      dead_reason[rule] = "";
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      completed[lane] = 0;
+      granted[lane] = 0;
+      last_pair_grant[lane] = -1000;
+    end
+    order_faults = 0;
+    low_pointer = 0;
+    high_pointer = 0;
+    for (int c = 0; c <= last_cycle; c++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        while (completed[lane] < lane_count[lane] && lane_cycle[lane][completed[lane]] <= c)
+          completed[lane]++;
+        waiting[lane] = completed[lane] > granted[lane];
+        head[lane] = waiting[lane] ? 2 * lane_cycle[lane][granted[lane]] + lane % 2 : 0;
+      end
+      if (grant_lane[c] >= 0
+          && (!waiting[grant_lane[c]] || lane_id[grant_lane[c]][granted[grant_lane[c]]] != grant_id[c])) begin
+        order_faults++;
+        if (order_faults <= 3)
+          fail($sformatf("pair %0d of block %0d granted in cycle %0d out of its lane's completion order",
+                         grant_id[c] % 128, grant_id[c] / 128, c));
+      end
+
+      // Step every timing, with a new one pending from this cycle wherever a round may start
+      next_timings.delete();
+      for (int i = 0; i < timings.size(); i++) begin
+        for (int variant = 0; variant < 2; variant++) begin
+          timing = timings[i];
+          if (variant == 1) begin
+            if (!timing.between_rounds || c < timing.last_grant + REQUEST_AFTER_GRANT)
+              continue;
+            timing.between_rounds = 1'b0;
+            timing.pending_early = c;
+            timing.pending_late = c;
+            timing.pending_known = 1'b0;
+          end
+          pending = !timing.between_rounds && c >= timing.pending_late;
+          update_lane = timing.pair % 4;
+          previous_lane = (timing.pair + 3) % 4;
+          masked_lane = -1;
+          if (timing.revision_b && pending && c - timing.pending_late >= MASK_AFTER_WAIT)
+            masked_lane = update_lane;
+          expected = -1;
+          for (int lane = 0; lane < 4; lane++) begin
+            free[lane] = last_pair_grant[lane] + 4 <= c && !(lane == previous_lane && timing.last_grant + 4 > c);
+            if (waiting[lane] && free[lane] && lane != masked_lane && (expected < 0 || head[lane] < head[expected]))
+              expected = lane;
+          end
+          alive = grant_lane[c] == expected;
+          if (!alive)
+            dead_reason[timing.revision_b] = $sformatf("cycle %0d: the rule grants %s, the outputs show %s", c,
+              (expected < 0) ? "no pair" : $sformatf("a pair of lane %0d", expected),
+              (grant_lane[c] < 0) ? "no pair" : $sformatf("a pair of lane %0d", grant_lane[c]));
+          delays.delete();
+          if (alive && expected < 0 && pending && free[update_lane]) begin
+            if (c - timing.pending_late > timing.wait_low)
+              timing.wait_low = c - timing.pending_late;
+            if (c - timing.pending_early > timing.wait_high)
+              timing.wait_high = c - timing.pending_early;
+            if (timing.pending_known && c - timing.pending_early > timing.known_wait)
+              timing.known_wait = c - timing.pending_early;
+            if (c - timing.pending_late >= MASK_AFTER_WAIT)
+              timing.masked++;
+            timing.count++;
+            timing.last_grant = c;
+            if (timing.pair == 127) begin
+              timing.between_rounds = 1'b1;
+              timing.pair = 0;
+            end
+            else begin
+              timing.pair++;
+              timing.pending_known = 1'b1;
+
+              // Take the spacing that the request sees, and both where a step may land in its count
+              step = 0;
+              for (int k = 1; k < spacing_value.size(); k++)
+                if (spacing_to[k] + 4 <= c + 30)
+                  step = k;
+              delays.push_back(spacing_value[step] + REQUEST_DELAY);
+              if (step + 1 < spacing_value.size() && spacing_from[step + 1] <= c + spacing_value[step] + 4)
+                delays.push_back(spacing_value[step + 1] + REQUEST_DELAY);
+            end
+          end
+          stepped.delete();
+          if (delays.size() == 0)
+            stepped.push_back(timing);
+          foreach (delays[d]) begin
+            timing.pending_early = c + delays[d];
+            timing.pending_late = c + delays[d];
+            stepped.push_back(timing);
+          end
+          if (!alive)
+            continue;
+
+          foreach (stepped[n]) begin
+            timing = stepped[n];
+
+            // Hold the count to the UPDATES reads around this cycle
+            alive = 1'b1;
+            for (int s = low_pointer; s < sample_cycle.size() && sample_cycle[s] - COUNT_DELAY - 1 <= c; s++)
+              if (sample_cycle[s] - COUNT_DELAY - 1 == c && timing.count > sample_count[s]) begin
+                alive = 1'b0;
+                dead_reason[timing.revision_b] = $sformatf("cycle %0d: more grants than UPDATES counts", c);
+              end
+            for (int s = high_pointer; s < sample_cycle.size() && sample_cycle[s] - COUNT_DELAY + 1 <= c; s++)
+              if (sample_cycle[s] - COUNT_DELAY + 1 == c && timing.count < sample_count[s]) begin
+                alive = 1'b0;
+                dead_reason[timing.revision_b] = $sformatf("cycle %0d: fewer grants than UPDATES counts", c);
+              end
+            if (!alive)
+              continue;
+
+            // Join it with a timing that acts alike
+            joined = 1'b0;
+            for (int j = 0; j < next_timings.size() && !joined; j++)
+              if (timings_alike(next_timings[j], timing, c)) begin
+                next_timings[j] = join_timings(next_timings[j], timing);
+                joined = 1'b1;
+              end
+            if (!joined)
+              next_timings.push_back(timing);
+          end
+        end
+      end
+      while (low_pointer < sample_cycle.size() && sample_cycle[low_pointer] - COUNT_DELAY - 1 <= c)
+        low_pointer++;
+      while (high_pointer < sample_cycle.size() && sample_cycle[high_pointer] - COUNT_DELAY + 1 <= c)
+        high_pointer++;
+      timings = next_timings;
+
+      // Note the cycle from which a rule explains the grants no longer
+      survivors[0] = 0;
+      survivors[1] = 0;
+      foreach (timings[i])
+        survivors[timings[i].revision_b]++;
+      for (int rule = 0; rule < 2; rule++)
+        if (survivors[rule] == 0 && dead_at[rule] < 0) begin
+          dead_at[rule] = c;
+          $display("starvation: from cycle %0d no update timing explains the grants under revision %s's rule (%s)",
+                   c, (rule == 1) ? "B" : "A", dead_reason[rule]);
+        end
+      if (timings.size() > TIMINGS) begin
+        fail($sformatf("more than %0d update timings explain the grants up to cycle %0d", TIMINGS, c));
+        break;
+      end
+
+      // Take the pair grant of this cycle
+      if (grant_lane[c] >= 0) begin
+        granted[grant_lane[c]]++;
+        last_pair_grant[grant_lane[c]] = c;
+      end
+    end
+
+    // Sum up each rule over the timings left
+    for (int rule = 0; rule < 2; rule++) begin
+      if (dead_at[rule] >= 0)
+        continue;
+      count_low = 1 << 30;
+      count_high = 0;
+      wait_low = 1 << 30;
+      wait_high = 0;
+      known_wait = 0;
+      masked = 1 << 30;
+      foreach (timings[i])
+        if (timings[i].revision_b == (rule == 1)) begin
+          if (timings[i].count < count_low)
+            count_low = timings[i].count;
+          if (timings[i].count > count_high)
+            count_high = timings[i].count;
+          if (timings[i].wait_low < wait_low)
+            wait_low = timings[i].wait_low;
+          if (timings[i].wait_high > wait_high)
+            wait_high = timings[i].wait_high;
+          if (timings[i].known_wait > known_wait)
+            known_wait = timings[i].known_wait;
+          if (timings[i].masked < masked)
+            masked = timings[i].masked;
+        end
+      $display("starvation: revision %s's rule explains every grant with %0d update timings, %0d to %0d updates",
+               (rule == 1) ? "B" : "A", survivors[rule], count_low, count_high);
+      $display("starvation: revision %s's rule: longest wait %0d to %0d cycles, %0d for requests timed from a grant",
+               (rule == 1) ? "B" : "A", wait_low, wait_high, known_wait);
+      $display("starvation: revision %s's rule: %0d updates waited 12 cycles or more",
+               (rule == 1) ? "B" : "A", masked);
+      if (rule == 1 && want_b) begin
+        if (wait_high > UPDATE_WAIT_BOUND)
+          fail($sformatf("an update waited up to %0d cycles, over the bound of %0d", wait_high, UPDATE_WAIT_BOUND));
+        if (count_low < 64 || masked == 0)
+          fail($sformatf("only %0d updates granted and %0d masked, too few to judge the mask", count_low, masked));
+      end
+      if (rule == 0 && want_b && wait_low > UPDATE_WAIT_BOUND)
+        fail($sformatf("an update waited %0d cycles, over revision B's bound of %0d", wait_low, UPDATE_WAIT_BOUND));
+      if (rule == 0 && !want_b && wait_low <= UPDATE_WAIT_BOUND)
+        fail($sformatf("the longest wait is only %0d cycles, so the traffic does not starve updates", wait_low));
+    end
+    if (dead_at[want_b] >= 0)
+      fail($sformatf("the grants break revision %s's rule from cycle %0d", revision, dead_at[want_b]));
+
+    // Measure the rate over whole blocks, the latency and the park margins
+    rate_first = 16.0 * 128.0 * RATE_BLOCKS
+                 / real'(first_out[RATE_FROM_BLOCK + RATE_BLOCKS] - first_out[RATE_FROM_BLOCK]);
+    rate_last = 16.0 * 128.0 * RATE_BLOCKS
+                / real'(last_out[RATE_FROM_BLOCK + RATE_BLOCKS - 1] - last_out[RATE_FROM_BLOCK - 1]);
+    least_latency = 1 << 30;
+    longest_latency = 0;
+    margin_first = 1 << 30;
+    margin_second = 1 << 30;
+    /*verilator unroll_disable*/
+    for (int block = 0; block < STARVATION_BLOCKS; block++)
+      for (pair = 0; pair < 128; pair++) begin
+        slot = block % HISTORY;
+        grant = int'(pair_out_cycle[slot][pair] - 17 - starvation_base);
+        latency = grant + 18 - starvation_written[block][127 - pair / 2];
+        if (latency < least_latency)
+          least_latency = latency;
+        if (latency > longest_latency)
+          longest_latency = latency;
+        if (block + 1 < STARVATION_BLOCKS) begin
+          margin = starvation_written[block + 1][64 + pair / 2] - grant;
+          if (margin < margin_first)
+            margin_first = margin;
+          margin = starvation_written[block + 1][63 - pair / 2] - grant;
+          if (margin < margin_second)
+            margin_second = margin;
+        end
+      end
+    $display("starvation: blocks %0d to %0d, %0.3f pairs per 16 cycles from first grants, %0.3f from last grants",
+             RATE_FROM_BLOCK, RATE_FROM_BLOCK + RATE_BLOCKS, rate_first, rate_last);
+    $display("starvation: latency %0d to %0d cycles, least park margin %0d cycles (first bins), %0d (second bins)",
+             least_latency, longest_latency, margin_first, margin_second);
+    if (rate_first < 14.99 || rate_last < 14.99)
+      fail("sustained rate below 15 pairs per 16 cycles");
+    if (least_latency != LATENCY)
+      fail($sformatf("least latency %0d cycles, not %0d", least_latency, LATENCY));
+    if (margin_first < 2 || margin_second < 2)
+      fail("a park entry is overwritten before the cycle after its read");
+    check_counters(STARVATION_BLOCKS, 0, 0);
+    finish_run();
+  endtask
+
+  // Update timed against a block's first completion
+
+  // Spacing that keeps the other updates out of the timed blocks, and how many updates ahead it is set
+  localparam int TIMED_SPACING = 300;
+  localparam int TIMED_LEAD = 6;
+
+  // Cycles from the middle of the target update's due window to the target block's first completion
+  localparam int TIMED_AHEAD = 10;
+
+  // Tell whether the run expects revision B's dispatcher
+  function automatic bit expect_revision_b();
+    /*verilator no_inline_task*/
+    string revision;
+    revision = "A";
+    void'($value$plusargs("revision=%s", revision));
+    return revision == "B";
+  endfunction
+
+  // Slow the requests down ahead of pair target and find the cycles in which its update comes due
+  task automatic find_target_due(int target, output longint due_early, output longint due_late);
+    /*verilator no_inline_task*/
+    logic [31:0] updates;
+    longint read_before;
+    longint read_after;
+
+    // Slow the requests down a few updates ahead of the target
+    updates = 0;
+    while (updates < target - TIMED_LEAD && cycle < max_cycles - 8000)
+      axi_get(ADDR_UPDATES, updates);
+    axi_write(ADDR_UPDATE_SPACING, TIMED_SPACING);
+    axi_get(ADDR_UPDATES, updates);
+    $display("cycle %0d: UPDATE_SPACING %0d with %0d updates granted", cycle, TIMED_SPACING, updates);
+    if (updates > target - 2)
+      fail($sformatf("UPDATE_SPACING written with %0d updates granted, too late for pair %0d", updates, target));
+
+    // Read the grant of the update before the target
+    do begin
+      read_before = ready_cycle;
+      axi_get(ADDR_UPDATES, updates);
+    end while (updates < target && cycle < max_cycles - 4000);
+    read_after = ready_cycle;
+    if (updates != target)
+      fail($sformatf("UPDATES reads %0d, not %0d, after the update before pair %0d", updates, target, target));
+    due_early = read_before - COUNT_DELAY + 1 + TIMED_SPACING + REQUEST_DELAY;
+    due_late = read_after - COUNT_DELAY + TIMED_SPACING + REQUEST_DELAY;
+  endtask
+
+  // Bring the update of pair target to the free cycle ahead of a block's first completion
+  // A dense block leaves a backlog in which every lane is granted once in 4 cycles up to 2 cycles before the
+  // next block's first completion is on the pins, so lane 2 is free one cycle before it and lane 3 in that
+  // cycle. Revision A holds an update through the backlog, but revision B grants it there once it has waited
+  // 12 cycles, so the update must come due late in the backlog. The requests are slowed down so that no other
+  // update is pending then, and the grant of the update before the target is read off UPDATES in idle time,
+  // where every update is granted in its first pending cycle.
+  task automatic time_target_update(int target);
+    /*verilator no_inline_task*/
+    longint due_early;
+    longint due_late;
+    longint second;
+    longint start;
+    find_target_due(target, due_early, due_late);
+
+    // Start a dense block and the target block after it
+    second = (due_early + due_late) / 2 + TIMED_AHEAD;
+    start = second - (128 + 4) - (64 + 2);
+    $display("cycle %0d: update of pair %0d due in cycles %0d to %0d, target block's pair 126 on the pins in cycle %0d",
+             cycle, target, due_early, due_late, second);
+    if (start <= cycle + 2)
+      fail($sformatf("dense blocks for the update of pair %0d would start in cycle %0d, in the past", target, start));
+    stream_earliest = start;
+    target_block = block_count + 1;
+    queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(4)));
+    queue_blocks(1, plan(.pattern(PATTERN_DENSE), .tail_gaps(2)));
+    wait_cycle(second + 1);
+    if (second_cycle[target_block % HISTORY][126] != second)
+      fail($sformatf("target block's pair 126 on the pins in cycle %0d, not %0d",
+                     second_cycle[target_block % HISTORY][126], second));
+  endtask
+
+  // Block start with a masked lane
+
+  // Pair 126 completes first in a block, so an update of it that is pending there masks lane 2 and pair 127
+  // is dispatched first. The first completion comes this many cycles after the update's latest due cycle.
+  localparam int MASKED_PAIR = 126;
+  localparam int MASKED_LANE = 2;
+  localparam int MASKED_AHEAD = 15;
+
+  // Output cycles with an unknown value
+  bit watch_unknown;
+  int unknown_outputs;
+  longint first_unknown;
+
+  // Dispatcher state for masked_block_start, written by the wrapper in eco/block_start_top.sv
+  // The bench itself never reaches inside the design, so that it also runs on the netlists.
+  bit probe_attached;
+  bit probe_hold;
+  longint probe_requested;
+  logic probe_completion;
+  logic probe_update_pending;
+  logic [6:0] probe_update_pair;
+  logic [3:0] probe_mask;
+  logic [3:0] probe_lane_busy;
+  logic probe_pair_valid;
+  logic [6:0] probe_pair_index;
+  logic probe_pair_block_start;
+  logic [3:0] probe_pair_block_tag;
+
+  always @(negedge clk)
+    if (watch_unknown && $isunknown({eq_valid, eq_block_start, eq_block_tag, eq_pair, eq_lower, eq_upper})) begin
+      if (unknown_outputs == 0)
+        first_unknown = cycle;
+      unknown_outputs++;
+    end
+
+  // Revision B with the update of pair 126 pending for 12 cycles at a block's first completion, so that its
+  // lane is masked there and the block start goes with pair 127
+  task automatic run_masked_block_start();
+    logic [31:0] updates;
+    longint due_early;
+    longint due_late;
+    longint second;
+    longint completion;
+    longint requested;
+    longint first;
+    int lead;
+    int slot;
+    max_cycles = cycle + 20000;
+    if (!expect_revision_b()) begin
+      $display("masked_block_start: the pair mask is set only by revision B's dispatcher, select it with +revision=B");
+      fail("masked_block_start does not run under revision A");
+      finish_run();
+      return;
+    end
+    start_run();
+    stimulus = STIM_QPSK;
+    axi_write(ADDR_NOMINAL_POWER, 3800);
+    core_reset_release();
+    wait_init();
+    unknown_outputs = 0;
+    watch_unknown = 1'b1;
+    queue_blocks(SETTLE_BLOCKS, plan());
+    wait_blocks_done();
+
+    // Start a block that completes its first pairs well after the update of pair 126 is due
+    find_target_due(MASKED_PAIR, due_early, due_late);
+    second = due_late + MASKED_AHEAD - 1;
+    completion = second + 1;
+    lead = 0;
+    for (int t = 0; t < 64 || (pattern_phase + lead) % 16 == 15; lead++)
+      if ((pattern_phase + lead) % 16 != 15)
+        t++;
+    $display("cycle %0d: update of pair %0d due in cycles %0d to %0d, target block's first completion in cycle %0d",
+             cycle, MASKED_PAIR, due_early, due_late, completion);
+    if (second - lead <= cycle + 2)
+      fail($sformatf("target block would start in cycle %0d, in the past", second - lead));
+    stream_earliest = second - lead;
+    target_block = block_count;
+    slot = target_block % HISTORY;
+    queue_blocks(7, plan());
+
+    // Hold lane 2 busy from the request up to the first completion
+    // Before a first completion every lane is idle in legal traffic, so the update is granted in its first
+    // pending cycle and never waits the 12 cycles that set the mask. The held busy counter stands in for a
+    // busy lane.
+    if (!probe_attached)
+      fail("masked_block_start needs the dispatcher probe of eco/block_start_top.sv (make eco-bench-block-start)");
+    probe_requested = -1;
+    probe_hold = 1'b1;
+    while (cycle < completion - 1)
+      @(negedge clk);
+    probe_hold = 1'b0;
+    requested = probe_requested;
+    $display("cycle %0d: update of pair %0d requested in cycle %0d, lane %0d held busy up to here", cycle,
+             MASKED_PAIR, requested, MASKED_LANE);
+    if (requested < 0)
+      fail($sformatf("no request for pair %0d before the first completion, so the force missed", MASKED_PAIR));
+
+    // Check the first completion
+    @(negedge clk);
+    $display("cycle %0d: completion %0b, update pending %0b for pair %0d, mask %b, lane busy %b", cycle,
+             probe_completion, probe_update_pending, probe_update_pair, probe_mask, probe_lane_busy);
+    if (second_cycle[slot][126] != second || probe_completion !== 1'b1)
+      fail($sformatf("block %0d does not complete its first pairs in cycle %0d", target_block, completion));
+    if (probe_update_pending !== 1'b1 || probe_update_pair !== 7'(MASKED_PAIR))
+      fail($sformatf("no update of pair %0d pending at the first completion, so the force missed", MASKED_PAIR));
+    if (probe_mask[MASKED_LANE] !== 1'b1 || probe_lane_busy[MASKED_LANE] !== 1'b0)
+      fail($sformatf("lane %0d is not free and masked at the first completion, so the force missed", MASKED_LANE));
+
+    // Check the first dispatched pair on pair_
+    @(negedge clk);
+    $display("cycle %0d: pair_ valid %0b, pair %0d, block start %0b, tag %0d", cycle, probe_pair_valid,
+             probe_pair_index, probe_pair_block_start, probe_pair_block_tag);
+    if (probe_pair_valid !== 1'b1 || probe_pair_index === 7'(MASKED_PAIR))
+      fail($sformatf("pair %0d, the first completed, is also the first dispatched, so no reorder was seen", MASKED_PAIR));
+    if (probe_pair_block_start !== 1'b1 || probe_pair_index !== 7'd127
+        || probe_pair_block_tag !== block_tag[slot])
+      fail($sformatf("the block start and tag %0d of block %0d do not go with pair 127 on pair_", block_tag[slot],
+                     target_block));
+
+    // Check the block start on eq_
+    wait_cycle(second + LATENCY);
+    $display("cycle %0d: eq_ valid %0b, pair %0d, block start %0b, tag %0d", cycle, eq_valid, eq_pair,
+             eq_block_start, eq_block_tag);
+    if (!eq_valid || !eq_block_start || eq_pair != 127 || eq_block_tag != block_tag[slot])
+      fail($sformatf("pair 127 of block %0d is not out first with the block start and tag %0d", target_block,
+                     block_tag[slot]));
+
+    // Let the round end, so that the next capture opens on the block after the masked one
+    do
+      axi_get(ADDR_UPDATES, updates);
+    while (updates < MASKED_PAIR + 1 && cycle < max_cycles - 8000);
+    axi_write(ADDR_UPDATE_SPACING, 32);
+    wait_blocks_done();
+    first = pair_out_cycle[slot][127];
+    $display("masked_block_start: block %0d, pairs 124, 125 and 126 out %0d, %0d and %0d cycles after pair 127",
+             target_block, pair_out_cycle[slot][124] - first, pair_out_cycle[slot][125] - first,
+             pair_out_cycle[slot][126] - first);
+    if (first_out_cycle[slot] != first)
+      fail($sformatf("block %0d's first output is not pair 127", target_block));
+    if (pair_out_cycle[slot][126] - first != 7)
+      fail("the update of pair 126 was not granted 3 cycles after the first completion, with lanes 0, 1 and 3 busy");
+    $display("masked_block_start: %0d tap rounds, the last from block %0d", rounds_found, round_block);
+    if (round_block != target_block + 1)
+      fail($sformatf("tap round after the masked block from block %0d, not %0d", round_block, target_block + 1));
+    watch_unknown = 1'b0;
+    $display("masked_block_start: %0d output cycles with an unknown value", unknown_outputs);
+    if (unknown_outputs != 0)
+      fail($sformatf("unknown value on the outputs in %0d cycles, the first in cycle %0d", unknown_outputs,
+                     first_unknown));
+    axi_expect(ADDR_PARK_OVERRUNS, 0);
     finish_run();
   endtask
 
@@ -3481,6 +4279,7 @@
       "update_then_filter": fork run_update_then_filter(); join
       "malformed": fork run_malformed(); join
       "schedule": fork run_schedule(); join
+      "starvation": fork run_starvation(); join
       "tag_repeat": fork run_tag_repeat(); join
       "reset_stale_errors": fork run_reset_stale_errors(); join
       "reset_timing": fork run_reset_timing(); join
@@ -3488,6 +4287,7 @@
       "tap_limits": fork run_tap_limits(); join
       "axi_reset_in_flight": fork run_axi_reset_in_flight(); join
       "core_reset_read": fork run_core_reset_read(); join
+      "masked_block_start": fork run_masked_block_start(); join
       default: begin
         $display("BENCH FAIL: unknown test %s", name);
         $finish;
