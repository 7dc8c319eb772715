--- a/rtl/cwe_snap_in.sv
+++ b/rtl/cwe_snap_in.sv
@@ -88,8 +88,9 @@
     assign frame_data[16*lane +: 16] = sample;
   end
 
+  // the clip bit arrives one cycle after snap_valid
   always_ff @(posedge clk) begin
-    if (load) begin
+    if (frame_tick[0]) begin
       frame_clip <= snap_clip;
     end
   end
--- a/rtl/cwe_delay_line.sv
+++ b/rtl/cwe_delay_line.sv
@@ -159,12 +159,14 @@
     if (!rst_sync_n) begin
       valid_history <= 64'd0;
       clip_history <= 64'd0;
-    end else if (frame_tick[0]) begin
-      if (frame_clear) begin
+    end else begin
+      if (frame_tick[0] & frame_clear) begin
         valid_history <= 64'd0;
       end
-      valid_history[wp] <= frame_valid;
-      clip_history[wp] <= frame_valid & frame_clip;
+      if (frame_tick[1]) begin
+        valid_history[wp] <= frame_valid;
+        clip_history[wp] <= frame_valid & frame_clip;
+      end
     end
   end
 
@@ -176,8 +178,13 @@
   logic [1:0] valid_b;
   logic       clip_a;
   logic       clip_b;
+  logic       take_a;
+  logic       take_b;
 
+  // Lanes 0 and 8 at delay 0 read entry wp in the cycle that writes it, so they take the frame's flags.
   assign early_lookup = |frame_tick[4:1];
+  assign take_a = frame_tick[1] & (delay[5:0] == 6'd0);
+  assign take_b = frame_tick[1] & (delay[53:48] == 6'd0);
   assign source_a = early_lookup ? bank_addr[0] : bank_addr[1];
   assign source_b = early_lookup ? bank_addr[2] : bank_addr[3];
 
@@ -188,10 +195,10 @@
       clip_a <= 1'b0;
       clip_b <= 1'b0;
     end else begin
-      valid_a <= {valid_a[0], valid_history[source_a]};
-      valid_b <= {valid_b[0], valid_history[source_b]};
-      clip_a <= clip_history[source_a];
-      clip_b <= clip_history[source_b];
+      valid_a <= {valid_a[0], take_a ? frame_valid : valid_history[source_a]};
+      valid_b <= {valid_b[0], take_b ? frame_valid : valid_history[source_b]};
+      clip_a <= take_a ? (frame_valid & frame_clip) : clip_history[source_a];
+      clip_b <= take_b ? (frame_valid & frame_clip) : clip_history[source_b];
     end
   end
 
