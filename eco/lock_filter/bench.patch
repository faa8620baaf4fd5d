--- a/model/roc_model_pkg.sv
+++ b/model/roc_model_pkg.sv
@@ -515,6 +515,10 @@
     int link_lock_losses [LINKS];
     bit has_problem;
 
+    // LINK LOCK
+    logic [2:0] lock_pins [LINKS];     // pin of the last three cycles, newest in bit 0
+    bit lock_counted [LINKS];          // last sample high and counted
+
     function new();
       has_problem = 0;
       for (int r = 0; r < REGIONS; r++)
@@ -522,6 +526,10 @@
       limit_low = FRAME_LENGTH_RESET;
       limit_high = FRAME_LENGTH_RESET;
       clear_link_counters();
+      for (int l = 0; l < LINKS; l++) begin
+        lock_pins[l] = '1;
+        lock_counted[l] = 0;
+      end
     endfunction
 
     function void clear_link_counters();
@@ -577,6 +585,23 @@
       link_lock_losses[link] = saturating_increment(link_lock_losses[link]);
     endfunction
 
+    // One sample of link_lock per core edge, the pin of the cycle that ends
+    // there. Every fall counts while the core is out of reset, a one-cycle
+    // low included.
+    function void lock_sample(int link, bit pin, bit counting);
+      if (counting && lock_counted[link] && !pin)
+        lock_lost(link);
+      lock_counted[link] = counting && pin;
+      lock_pins[link] = {lock_pins[link][1:0], pin};
+    endfunction
+
+    // Lock term of the live-link rule two cycles after the last sample. A link
+    // is live in cycle t only if the pin was high in cycle t-2 or t-3
+    // (Revision B), so a single low sample never takes it out.
+    function bit lock_live(int link);
+      return lock_pins[link][0] || lock_pins[link][1];
+    endfunction
+
     function int outstanding();
       int total = 0;
       foreach (regions[r])
--- a/tb/roc_tb.sv
+++ b/tb/roc_tb.sv
@@ -234,6 +234,10 @@
   logic [15:0] lock_next = 16'hFFFF;
   longint lock_change_edge [LINKS];
   bit lock_change_value [LINKS];
+  longint lock_low_edge [LINKS];       // a low of lock_low_cycles starts at this edge
+  int lock_low_cycles [LINKS];
+  int glitch_rate = 0;                 // random lows per 1000 edges, none on a link already low
+  int glitch_longest = 1;
 
   // BACKBONE
   logic [127:0] backbone_history [4];
@@ -252,7 +256,6 @@
   int region_count = REGIONS;
   int link_count = LINKS;
   logic [7:0] lock_history [LINKS];
-  bit locked_model [LINKS];
   bar_t mask_bars [LINKS][$];
   bar_t lock_bars [LINKS][$];
   int last_number [REGIONS][LINKS];
@@ -260,6 +263,8 @@
   int link_frame_count [LINKS];
   longint latest_accept [LINKS];       // latest start edge among the frames a link has sent
   int expected_link [REGIONS];         // link each region's next frame must take, or -1
+  int region_link [REGIONS];           // link of each region's last frame
+  bit lost_exact = 0;                  // lost frames from the end character's own cycle
 
   // DELIVERY COUNTS
   int words_cut = 0;                   // taken on the edge where a core reset began
@@ -400,13 +405,16 @@
       checkers[l] = new(code);
       link_last_end_edge[l] = 0;
       lock_history[l] = '1;
-      locked_model[l] = 0;
       lock_change_edge[l] = -1;
+      lock_low_edge[l] = -1;
+      lock_low_cycles[l] = 0;
       link_frame_count[l] = 0;
       latest_accept[l] = 0;
     end
-    for (int r = 0; r < region_count; r++)
+    for (int r = 0; r < region_count; r++) begin
       expected_link[r] = -1;
+      region_link[r] = -1;
+    end
   end
 
   // CORE RESET EVENTS
@@ -452,6 +460,12 @@
     return 2;
   endfunction
 
+  // The end character seen at this edge went out in the cycle before, while
+  // link_locked held the pin of the cycle before that.
+  function automatic int lost_exactly(int link);
+    return lock_history[link][1] ? 0 : 1;
+  endfunction
+
   function automatic void finish_link_frame(int link);
     link_checker stream = checkers[link];
     roc_frame frame;
@@ -524,9 +538,10 @@
       fail($sformatf("link %0d: frame %0d of region %0d, taken at one word per cycle, carries %0d fill characters",
                      link, frame.number, region, stream.fills));
 
-    model.frame_sent(link, lost_state(link));
+    model.frame_sent(link, lost_exact ? lost_exactly(link) : lost_state(link));
     link_last_end_edge[link] = edge_count - 1;
     links_used[link] = 1'b1;
+    region_link[region] = link;
     link_frame_count[link]++;
     frames_delivered++;
     payload_delivered += stream.words.size();
@@ -562,6 +577,39 @@
     turn_last = region;
   endfunction
 
+  // RESERVATIONS OF IDLE REGIONS
+  // With every region idle at a boundary and every link idle, a region is
+  // ready exactly while it holds a reservation. In cycle t the reservations
+  // shrink to the countable links when these are fewer, and grow to all 16
+  // regions when A(t) covers them, that is when every link is countable.
+  bit ready_watch = 0;
+  int ready_expected = -1;
+  int countable_line [3];              // countable links of cycles e+1, e and e-1 at edge e
+
+  function automatic void check_reservations(logic [15:0] ready_now);
+    int countable = 0;
+    int ready_count = $countones(ready_now);
+    for (int l = 0; l < link_count; l++)
+      if (model.lock_live(l) && !mask_current[l])
+        countable++;
+    countable_line[2] = countable_line[1];
+    countable_line[1] = countable_line[0];
+    countable_line[0] = countable;
+    if (!ready_watch) begin
+      ready_expected = -1;
+      return;
+    end
+    if (ready_expected >= 0 && ready_count != ready_expected)
+      fail($sformatf("region_ready %h: %0d idle regions ready, %0d expected from the countable links", ready_now,
+                     ready_count, ready_expected));
+    if (countable_line[2] < ready_count)
+      ready_expected = countable_line[2];
+    else if (countable_line[2] >= LINKS)
+      ready_expected = REGIONS;
+    else
+      ready_expected = ready_count;
+  endfunction
+
   // CORE CLOCK EDGE
   always @(posedge core_clk) begin
     logic [15:0] ready_now;
@@ -577,6 +625,8 @@
     logic [15:0] sof_next;
     logic [15:0] eof_next;
     int starts_now;
+    bit live_before;
+    int glitch_link;
 
     ready_now = region_ready;
     valid_now = region_valid;
@@ -629,14 +679,15 @@
       in_flight_largest = model.outstanding();
 
     // Link symbols
+    // A lock bar opens when the model's lock term falls, at the second low
+    // sample in a row, and closes with the first high sample.
     for (int l = 0; l < link_count; l++) begin
+      live_before = model.lock_live(l);
       lock_history[l] = {lock_history[l][6:0], lock_now[l]};
-      if (functional && locked_model[l] && !lock_now[l])
-        model.lock_lost(l);
-      locked_model[l] = functional && lock_now[l];
-      if (lock_history[l][1:0] == 2'b10)
+      model.lock_sample(l, lock_now[l], functional);
+      if (live_before && !model.lock_live(l))
         open_bar(1, l, edge_count + 7);
-      if (lock_history[l][1:0] == 2'b01)
+      if (!live_before && model.lock_live(l))
         close_bar(1, l, edge_count);
       if (reset_history[0]) begin
         problem = checkers[l].step(symbols_now[10 * l +: 10], edge_count, in_window, frame_done);
@@ -648,6 +699,7 @@
     end
     if (in_window)
       window_edges++;
+    check_reservations(ready_now);
 
     // Backbone, two edges behind its input
     if (edge_count > 3) begin
@@ -715,9 +767,25 @@
     region_eof <= eof_next;
 
     // Lock changes, at a scheduled edge or as the test asks
-    for (int l = 0; l < link_count; l++)
+    for (int l = 0; l < link_count; l++) begin
       if (lock_change_edge[l] == edge_count)
         lock_next[l] = lock_change_value[l];
+      if (lock_low_edge[l] == edge_count) begin
+        lock_next[l] = 1'b0;
+        lock_change_edge[l] = edge_count + lock_low_cycles[l];
+        lock_change_value[l] = 1'b1;
+      end
+    end
+
+    // Random lows, one cycle long in half of them
+    if (glitch_rate > 0 && test_range(0, 999) < glitch_rate) begin
+      glitch_link = test_range(0, LINKS - 1);
+      if (lock_next[glitch_link] && lock_change_edge[glitch_link] < edge_count) begin
+        lock_next[glitch_link] = 1'b0;
+        lock_change_edge[glitch_link] = edge_count + ((test_random() % 2 == 0) ? 1 : test_range(1, glitch_longest));
+        lock_change_value[glitch_link] = 1'b1;
+      end
+    end
     link_lock <= lock_next;
   end
 
@@ -1947,6 +2015,8 @@
   task automatic test_random_traffic();
     apply_settings(16'h0000, 1024);
     generate_all(1, 100, 3, 20, 30);
+    glitch_rate = 6;
+    glitch_longest = 3;
     while (edge_count < 22000) begin
       int action = test_range(0, 9);
       if (action < 3) begin
@@ -1966,6 +2036,7 @@
       core_cycles(test_range(100, 1200));
     end
     stop_generators();
+    glitch_rate = 0;
     for (int l = 0; l < link_count; l++)
       lock_change_edge[l] = -1;
     lock_next = 16'hFFFF;
@@ -1973,6 +2044,213 @@
     check_pool(16'hFFFF);
   endtask
 
+  // LOCK FILTER
+  int burst_link [REGIONS];            // links of the last burst without a low
+
+  function automatic logic [15:0] links_live();
+    logic [15:0] live = '0;
+    for (int l = 0; l < link_count; l++)
+      live[l] = model.lock_live(l) && !mask_current[l];
+    return live;
+  endfunction
+
+  // The given links go low at the edge delay cycles ahead, for the given number of cycles
+  task automatic lock_low(input logic [15:0] links, input int cycles, input int delay = 1);
+    for (int l = 0; l < link_count; l++) begin
+      if (links[l]) begin
+        lock_low_edge[l] = edge_count + delay;
+        lock_low_cycles[l] = cycles;
+      end
+    end
+  endtask
+
+  // Idle regions watched through lows of each group in turn
+  task automatic watch_lows(input logic [15:0] groups[$], input int cycles);
+    drain();
+    ready_watch = 1;
+    core_cycles(4);
+    foreach (groups[index]) begin
+      lock_low(groups[index], cycles);
+      core_cycles(cycles + 12);
+    end
+    ready_watch = 0;
+  endtask
+
+  function automatic void single_links(input logic [15:0] links, ref logic [15:0] groups[$]);
+    groups.delete();
+    for (int l = 0; l < link_count; l++)
+      if (links[l])
+        groups.push_back(16'h0001 << l);
+  endfunction
+
+  // Sixteen one-word starts offered together, a number of cycles after a low
+  // begins, or before it for a negative offset. Reserved regions take their
+  // starts together two edges later. Without reservations the first starts
+  // are taken together on as many regions as links are countable. The live
+  // links take the frames, and with all links live each region gets the link
+  // that it got in the burst without a low.
+  task automatic burst(input logic [15:0] low_links, input int low_cycles, input int offset, input bit compare);
+    logic [15:0] live;
+    int reserved;
+    int expected_taken;
+    int taken = 0;
+    longint offered_edge;
+    longint first_edge = NEVER;
+    drain();
+    live = links_live();
+    links_used = 0;
+    if (offset >= 0) begin
+      lock_low(low_links, low_cycles);
+      core_cycles(offset);
+    end else begin
+      lock_low(low_links, low_cycles, 1 - offset);
+    end
+    offered_edge = edge_count;
+    reserved = $countones(region_ready);
+    expected_taken = (reserved > 0) ? reserved : $countones(live);
+    for (int r = 0; r < region_count; r++) begin
+      start_taken_edge[r] = 0;
+      if (compare)
+        expected_link[r] = burst_link[r];
+      push_frame(r, 1);
+    end
+    drain();
+    for (int r = 0; r < region_count; r++) begin
+      if (start_taken_edge[r] > offered_edge && start_taken_edge[r] < first_edge)
+        first_edge = start_taken_edge[r];
+      if (!compare)
+        burst_link[r] = region_link[r];
+    end
+    for (int r = 0; r < region_count; r++)
+      if (start_taken_edge[r] == first_edge)
+        taken++;
+    if (reserved > 0 && first_edge != offered_edge + 2)
+      fail($sformatf("the first of 16 starts on %0d reserved regions taken %0d edges after they were offered", reserved,
+                     first_edge - offered_edge));
+    if (taken != expected_taken)
+      fail($sformatf("%0d of 16 starts taken together around a low of links %h at offset %0d, %0d expected", taken,
+                     low_links, offset, expected_taken));
+    if (links_used !== live)
+      fail($sformatf("links %h took the 16 frames after a low of links %h, %h are live", links_used, low_links, live));
+  endtask
+
+  task automatic test_lock_glitch();
+    logic [15:0] groups[$];
+    logic [15:0] dead = 16'h4284;
+    latency_checked = 1;
+    lost_exact = 1;
+
+    // One-cycle lows on idle links, alone and with starts
+    single_links(16'hFFFF, groups);
+    watch_lows(groups, 1);
+    burst(16'h0000, 1, 0, 0);
+    for (int l = 0; l < link_count; l++)
+      for (int offset = -2; offset < 6; offset++)
+        burst(16'h0001 << l, 1, offset, 1);
+    check_counters();
+
+    // Lows of one and two cycles while every link receives, each followed by a second frame
+    for (int r = 0; r < region_count; r++) begin
+      push_frame(r, 80, 0, 1);
+      push_frame(r, 4);
+    end
+    wait_links_busy();
+    for (int l = 0; l < link_count; l++)
+      lock_low(16'h0001 << l, 1 + l % 2, 2 + 3 * l);
+    drain();
+    check_pool(16'hFFFF);
+    check_counters();
+
+    // One-cycle lows at frame boundaries: near the last words on the broadcast
+    // and the next grants, then around the cycle whose end character decides a
+    // lost frame. Four-word frames taken at once end on every link together.
+    for (int round = 0; round < 7; round++) begin
+      drain();
+      for (int r = 0; r < region_count; r++) begin
+        push_frame(r, 4);
+        push_frame(r, 4);
+      end
+      for (int l = 0; l < link_count; l++)
+        lock_low(16'h0001 << l, 1, 3 + (l + round) % 7);
+      core_cycles(12);
+      for (int l = 0; l < link_count; l++)
+        lock_low(16'h0001 << l, 1, 30 - 12 + (l + round) % 5 - 2);
+    end
+    drain();
+    check_pool(16'hFFFF);
+    check_counters();
+
+    // One-cycle lows while a mask change crosses to the core
+    for (int l = 0; l < link_count; l++) begin
+      logic [15:0] mask = 16'h0001 << l;
+      logic [15:0] pair = mask | 16'h0001 << ((l + 5) % LINKS);
+      fork
+        apply_settings(mask, limit_current);
+        begin
+          core_cycles(2 + (7 * l) % 29);
+          lock_low(pair, 1);
+        end
+      join
+      single_links(~mask, groups);
+      watch_lows(groups[0:3], 1);
+      check_pool(~mask);
+      fork
+        apply_settings(16'h0000, limit_current);
+        begin
+          core_cycles(2 + (11 * l) % 29);
+          lock_low(pair, 1);
+        end
+      join
+      check_pool(16'hFFFF);
+    end
+    check_counters();
+
+    // Longer lows take an idle link out of the countable links three cycles
+    // after the pin falls, and it is back two cycles after the pin rises
+    single_links(16'hFFFF, groups);
+    watch_lows(groups, 2);
+    watch_lows(groups, 3);
+    groups = '{16'h0101, 16'h2020, 16'h8004};
+    watch_lows(groups, 8);
+    check_counters();
+
+    // Lows on several links in the same cycle
+    groups = '{16'h000F, 16'h00F0, 16'h0F00, 16'hF000, 16'h5555, 16'hAAAA, 16'h8421, 16'hFFFF};
+    watch_lows(groups, 1);
+    watch_lows(groups, 2);
+    burst(16'h0000, 1, 0, 0);
+    for (int offset = -2; offset < 6; offset++) begin
+      burst(16'hFFFF, 1, offset, 1);
+      burst(groups[offset + 2], 1, offset, 1);
+    end
+    check_counters();
+
+    // One-cycle lows with four dead links
+    lock_next = ~dead;
+    core_cycles(20);
+    burst(16'h0000, 1, 0, 0);
+    single_links(~dead, groups);
+    for (int offset = -5; offset < 6; offset++) begin
+      burst(~dead, 1, offset, 0);
+      burst(groups[offset + 5], 1, offset, 0);
+    end
+    watch_lows(groups, 1);
+    watch_lows(groups[0:1], 2);
+    watch_lows(groups, 1);
+    lock_next = 16'hFFFF;
+    core_cycles(20);
+    check_pool(16'hFFFF);
+    begin
+      int losses = 0;
+      int lost = 0;
+      for (int l = 0; l < link_count; l++) begin
+        losses += model.link_lock_losses[l];
+        lost += model.link_lost_low[l];
+      end
+      $display("INFO %0d lock losses and %0d lost frames counted", losses, lost);
+    end
+  endtask
+
   // TEST SELECTION
   initial begin
     #0;
@@ -1982,8 +2260,10 @@
         watchdog_edges = 40000;
         lock_next = ~16'h4284;
         link_lock = lock_next;
+        glitch_rate = 4;
       end
       "random": watchdog_edges = 60000;
+      "lock_glitch": watchdog_edges = 150000;
       "errors": watchdog_edges = 120000;
       "backpressure": watchdog_edges = 90000;
       "fairness": watchdog_edges = 60000;
@@ -2004,6 +2284,7 @@
       "fairness": test_fairness();
       "resets_together": test_resets_together();
       "random": test_random_traffic();
+      "lock_glitch": test_lock_glitch();
       default: fail({"unknown test ", test_name});
     endcase
     finish_test();
