Testbench and reference model of revision C1, whose down-converter presents the clip bit of a frame one
cycle after its snap_valid. The bench drives snap_clip at E1 of each frame, its complement at E0 and a
random value at every other edge, and the model takes the bit at E1 before the frame's aligned snapshot
goes to the capture. The run late_clip covers lanes 0 and 8 at delay 0, every other lane at delays 0, 1
and 63, lanes 0 and 8 each alone at every delay that sets one bit of its zero detector and at 62, one
of the two at delay 0 while the other is not, framing errors, stretched frames, frames without
snap_valid and each reset in every cycle of a frame. Applied by c1/c1.mk with patch -p1 to copies of
tb/cwe_tb.sv and model/cwe_model_pkg.sv.

--- a/tb/cwe_tb.sv
+++ b/tb/cwe_tb.sv
@@ -159,6 +159,7 @@
   int source_delay[16];
   longint offphase_edge = -1;
   longint frames_sent = 0;
+  bit late_clip = 0;
   bit pattern_on = 0;
   snapshot_t pattern = '0;
 
@@ -275,15 +276,16 @@
       end
     end
     snap_valid <= 1'b0;
-    snap_clip <= 1'b0;
+    snap_clip <= 1'(mix(5, next_edge[31:0], 0));
     if (send) begin
       snap_valid <= 1'b1;
       snap_data <= make_snapshot(model.locked ? model.frame_count : 0);
-      snap_clip <= random_range(0, 99) < clip_percent;
+      late_clip = random_range(0, 99) < clip_percent;
       if (plan_on && model.locked) begin
         snap_data <= plan_snapshot(int'(model.frame_count % WINDOW_FRAMES), plan_kind(model.frame_count) == "x");
-        snap_clip <= plan_kind(model.frame_count) == "x";
+        late_clip = plan_kind(model.frame_count) == "x";
       end
+      snap_clip <= !late_clip;
       frames_sent++;
     end else if (next_edge == offphase_edge) begin
       snap_valid <= 1'b1;
@@ -292,6 +294,11 @@
     end else begin
       snap_data <= {8{random32()}};
     end
+
+    // The clip bit of a frame comes at E1, and its complement with snap_valid at E0, so that a design
+    // that samples it at E0 takes the wrong value. A frame without snap_valid gets a clip bit of 1.
+    if (model.locked && model.cycle == model.frame_e0)
+      snap_clip <= model.valid_hist[model.wp] ? late_clip : 1'b1;
   end
 
   // ahb master
@@ -1789,6 +1796,145 @@
       wait_result($sformatf("random clips, result %0d", n));
   endtask
 
+  // clip bit one cycle after snap_valid
+
+  task automatic wait_frame_edge(int edge_index);
+    do
+      wait_edges(1);
+    while (!(model.locked && model.cycle == model.frame_e0 + edge_index));
+  endtask
+
+  task automatic late_clip_run(int delays[16], string what);
+    cwe_cfg_t cfg;
+    what = {what, $sformatf(", %0d%% of frames clipped", clip_percent)};
+    cfg = make_config(1, 2, 1, 7, delays);
+    set_source_delays(cfg);
+    apply_config(cfg);
+    wait_result({what, ", integration in flight"});
+    wait_result(what);
+  endtask
+
+  // The lanes under test take one delay and every other lane another, so that a clipped frame reaches
+  // one aligned snapshot through the lanes under test alone and another through the others.
+  task automatic late_clip_lanes(int lanes[$], int delay, int others);
+    int delays[16];
+    string what = "lane";
+    foreach (lanes[i])
+      what = {what, $sformatf(" %0d", lanes[i])};
+    what = {what, $sformatf(" at delay %0d, the others at %0d", delay, others)};
+    foreach (delays[k])
+      delays[k] = others;
+    foreach (lanes[i])
+      delays[lanes[i]] = delay;
+    late_clip_run(delays, what);
+  endtask
+
+  // A lane that shares its delay with another lane has its flag errors hidden by that lane, so here
+  // lanes 0 and 8 and the rest take three different delays.
+  task automatic late_clip_pair(int delay_0, int delay_8, int others);
+    int delays[16];
+    foreach (delays[k])
+      delays[k] = others;
+    delays[0] = delay_0;
+    delays[8] = delay_8;
+    late_clip_run(delays, $sformatf("lane 0 at delay %0d, lane 8 at %0d, the others at %0d",
+                                    delay_0, delay_8, others));
+  endtask
+
+  task automatic test_late_clip();
+    cwe_cfg_t cfg;
+    int delays[16];
+    int lane_delays[3] = '{0, 1, 63};
+    int bit_delays[6] = '{2, 4, 8, 16, 32, 62};
+    int pair_delays[2] = '{1, 63};
+    int clip_rates[2] = '{25, 0};
+    random_steering();
+    source_on = 1;
+    gap_percent = 10;
+    clip_percent = 25;
+
+    // lanes 0 and 8 at delay 0 take the frame's own flags
+    late_clip_lanes({0}, 0, 2);
+    late_clip_lanes({8}, 0, 2);
+    late_clip_lanes({0, 8}, 0, 2);
+
+    // every other lane at delay 0, and every lane at delays 1 and 63
+    foreach (lane_delays[i])
+      for (int k = 0; k < lane_count; k++)
+        if (lane_delays[i] > 0 || k % 8 != 0)
+          late_clip_lanes({k}, lane_delays[i], 2);
+
+    // Lane 0 or 8 alone at each delay that sets one bit of its zero detector, and at 62, the rest at 0.
+    // A detector that misses the bit takes the frame's own flags and loses a clip or a gap of the
+    // source; the pass without clips shows the gaps alone.
+    foreach (clip_rates[j]) begin
+      clip_percent = clip_rates[j];
+      foreach (bit_delays[i]) begin
+        late_clip_lanes({0}, bit_delays[i], 0);
+        late_clip_lanes({8}, bit_delays[i], 0);
+      end
+    end
+    clip_percent = 25;
+
+    // one of lanes 0 and 8 at delay 0 and the other not
+    foreach (pair_delays[i]) begin
+      late_clip_pair(0, pair_delays[i], 2);
+      late_clip_pair(pair_delays[i], 0, 2);
+    end
+
+    // framing errors at every phase and two in one stretched frame, lanes 0 and 8 at delay 0
+    foreach (delays[k])
+      delays[k] = random_range(0, 1);
+    delays[0] = 0;
+    delays[8] = 0;
+    cfg = make_config(1, 3, 1, 7, delays);
+    set_source_delays(cfg);
+    apply_config(cfg);
+    for (int phase = 1; phase < 8; phase++) begin
+      wait_frame_edge(0);
+      offphase_edge = model.frame_e0 + phase;
+      wait_edges(phase + 2);
+      if (!model.frame_err)
+        fail("model missed the framing error");
+      wait_result($sformatf("framing error at phase %0d", phase));
+    end
+    wait_frame_edge(0);
+    offphase_edge = model.frame_e0 + 3;
+    wait_edges(6);
+    offphase_edge = model.cycle + 4;
+    wait_result("double framing error");
+    wait_result("after framing errors");
+
+    // each reset alone, asserted after every edge of a frame
+    foreach (delays[k])
+      delays[k] = random_range(0, 3);
+    delays[0] = 0;
+    delays[8] = 0;
+    cfg = make_config(1, 2, 1, 7, delays);
+    set_source_delays(cfg);
+    apply_config(cfg);
+    wait_result("before the resets");
+    for (int phase = 0; phase < 8; phase++) begin
+      wait_frame_edge(phase);
+      sample_reset_pulse();
+      after_sample_reset();
+      wait_result($sformatf("rst_n after E%0d", phase));
+    end
+
+    // hresetn lands the reset configuration, which must not straddle a window boundary
+    for (int phase = 0; phase < 8; phase++) begin
+      longint first;
+      wait_boundary(2);
+      wait_frame_edge(phase);
+      first = model.cycle;
+      fabric_reset_pulse();
+      after_fabric_reset(first);
+      wait_apply_idle();
+      apply_config(cfg);
+      wait_result($sformatf("hresetn after E%0d", phase));
+    end
+  endtask
+
   // saturation status
 
   int watched_results;
@@ -2039,6 +2185,7 @@
       "ahb": test_ahb();
       "test_mode": test_test_mode();
       "clip_skip": test_clip_skip();
+      "late_clip": test_late_clip();
       "sat_flag": test_sat_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/model/cwe_model_pkg.sv
+++ b/model/cwe_model_pkg.sv
@@ -353,6 +353,8 @@
     // capture
     cwe_window current_window;
     cwe_window closed_window;
+    bit capture_due;
+    cwe_cfg_t capture_cfg;
 
     // schedule
     sched_state_t state;
@@ -467,6 +469,7 @@
       end
       current_window = new();
       closed_window = null;
+      capture_due = 0;
       state = IDLE;
       delay_changed = 0;
       completed = 0;
@@ -572,7 +575,7 @@
       return x;
     endfunction
 
-    function void start_frame(bit valid, snapshot_t data, bit clip);
+    function void start_frame(bit valid, snapshot_t data);
       cwe_cfg_t cands[$];
       int ranks[$];
       cwe_expected_output out;
@@ -594,7 +597,7 @@
       wp = int'(frame_count % 64);
       dl[wp] = valid ? data : '0;
       valid_hist[wp] = valid;
-      clip_hist[wp] = valid & clip;
+      clip_hist[wp] = 0;
       e0_hist[wp] = cycle;
 
       frame_configs(cycle, cands, ranks);
@@ -620,10 +623,8 @@
           slot_frame = int'(frame_count % WINDOW_FRAMES);
           if (slot_frame == 0)
             current_window = new();
-          if (all_valid && !(revision_a1 && any_clip) && current_window.accepted.size() < k_slots)
-            current_window.accepted.push_back(x);
-          if (all_valid && any_clip)
-            current_window.clipped++;
+          capture_cfg = cands[c];
+          capture_due = 1;
           if (slot_frame == WINDOW_FRAMES - 1) begin
             closed_window = current_window;
             boundary_edge = cycle + 12;
@@ -635,6 +636,22 @@
       frame_count++;
     endfunction
 
+    // The clip bit of a frame is sampled at E1, so the aligned snapshot goes to the capture one edge
+    // after E0 chose its window and delays.
+    function void take_clip(bit clip);
+      snapshot_t x;
+      bit all_valid;
+      bit any_clip;
+      int excess;
+      capture_due = 0;
+      clip_hist[wp] = valid_hist[wp] & clip;
+      x = aligned(capture_cfg, all_valid, any_clip, excess);
+      if (all_valid && !(revision_a1 && any_clip) && current_window.accepted.size() < k_slots)
+        current_window.accepted.push_back(x);
+      if (all_valid && any_clip)
+        current_window.clipped++;
+    endfunction
+
     // candidate weights of a frame whose rotators start at cycle e3
 
     function void frame_weights(longint e3, output weights_t cands[$], output int ranks[$]);
@@ -789,14 +806,16 @@
         active = pending;
         swap_pending = 0;
       end
+      if (capture_due)
+        take_clip(clip);
 
       if (!locked) begin
         if (snap_valid) begin
           locked = 1;
-          start_frame(1, data, clip);
+          start_frame(1, data);
         end
       end else if (cycle == next_e0) begin
-        start_frame(snap_valid, data, clip);
+        start_frame(snap_valid, data);
       end else if (snap_valid) begin
         next_e0 = cycle + FRAME_CYCLES;
         stretched = 1;
