Revision A1 of the RTL: the A0 sources with the clip skip and the sticky output-saturation flag.
Applied by eco/a1.mk with patch -p1 to a copy of rtl/.

--- a/rtl/cwe.sv
+++ b/rtl/cwe.sv
@@ -69,10 +69,8 @@
   logic                     pi_empty;
   logic [383:0]             pi_weights;
   logic [4:0]               pi_scale;
-  // the saturation pulse has no load until the A1 sticky flag is wired to it
-  /* verilator lint_off UNUSEDSIGNAL */
   logic                     out_sat;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic                     result_sat;
 
   logic                     busy;
   logic [17:0]              res_clip_count;
@@ -185,6 +183,7 @@
     .lane_a(lane_a),
     .lane_b(lane_b),
     .aligned_valid(aligned_valid),
+    .aligned_clip(aligned_clip),
     .operand(operand),
     .win_end(win_end)
   );
@@ -278,6 +277,7 @@
     .res_clip_count(res_clip_count),
     .res_int_count(res_int_count),
     .res_dlane(res_dlane),
+    .out_sat(out_sat),
     .res_req(res_req),
     .res_ack(res_ack),
     .result_weights(result_weights),
@@ -286,6 +286,7 @@
     .result_dlane(result_dlane),
     .result_clip_count(result_clip_count),
     .result_int_count(result_int_count),
+    .result_sat(result_sat),
     .overrun_flag(overrun_flag),
     .frame_err_flag(frame_err_flag),
     .busy_flag(busy_flag)
@@ -321,6 +322,7 @@
     .result_dlane(result_dlane),
     .result_clip_count(result_clip_count),
     .result_int_count(result_int_count),
+    .result_sat(result_sat),
     .overrun_flag(overrun_flag),
     .frame_err_flag(frame_err_flag),
     .busy_flag(busy_flag)
--- a/rtl/cwe_ahb_regs.sv
+++ b/rtl/cwe_ahb_regs.sv
@@ -30,6 +30,7 @@
   input  logic [3:0]   result_dlane,
   input  logic [17:0]  result_clip_count,
   input  logic [15:0]  result_int_count,
+  input  logic         result_sat,
   input  logic         overrun_flag,
   input  logic         frame_err_flag,
   input  logic         busy_flag
@@ -241,12 +242,28 @@
     end
   end
 
-  // STATUS bit 6 is reserved for the sticky saturation flag of the next stepping. Its clear
-  // strobe is kept without a load so that the spare flip-flop can be wired to it in metal.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // STATUS bit 6 (SAT), A1
+  // A result whose integration saw a saturated output shows in SAT from the first cycle of DONE, so the
+  // arrival is read beside the held flag, and a clear written in that cycle finds it already set.
   (* keep *) logic saturation_clear;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic done_prev;
+  logic sat_arrival;
+  logic sat_status;
+  logic sat_read;
+
   assign saturation_clear = status_write & ahb_hwdata[6];
+  assign sat_arrival = done & ~done_prev & result_sat;
+  assign sat_read = sat_status | sat_arrival;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      done_prev <= 1'b0;
+      sat_status <= 1'b0;
+    end else begin
+      done_prev <= done;
+      sat_status <= sat_read & ~saturation_clear;
+    end
+  end
 
   // read data
   // result fields come from the sample domain's result register and are read only while
@@ -271,7 +288,7 @@
     read_data = done ? result_data : '0;
     case (bus_address)
       ADDR_CTRL: read_data[0] = ctrl_enable;
-      ADDR_STATUS: read_data[6:0] = {1'b0, frame_error, overrun, done & result_empty, apply_busy, busy, done};
+      ADDR_STATUS: read_data[6:0] = {sat_read, frame_error, overrun, done & result_empty, apply_busy, busy, done};
       ADDR_INT_LEN: read_data[13:0] = int_len;
       ADDR_ITER: read_data[4:0] = iter;
       ADDR_OUT_SHIFT: read_data[3:0] = out_shift;
--- a/rtl/cwe_capture.sv
+++ b/rtl/cwe_capture.sv
@@ -11,6 +11,7 @@
   input  logic [15:0]              lane_a,
   input  logic [15:0]              lane_b,
   input  logic                     aligned_valid,
+  input  logic                     aligned_clip,
   output logic [MAC_COUNT*128-1:0] operand,
   output logic                     win_end
 );
@@ -46,13 +47,16 @@
   logic [K-1:0]         slot_write;
   (* keep *)
   logic                 accept;
+  logic                 accept_clean;
 
+  // A1: a clipped aligned snapshot fills no slot, so the next clean one in the window takes it
   assign accept = frame_tick[10] & aligned_valid & (slot_count < SLOT_LIMIT);
+  assign accept_clean = accept & ~aligned_clip;
 
   always_comb begin
     if (win_end) begin
       next_slot_count = '0;
-    end else if (accept) begin
+    end else if (accept_clean) begin
       next_slot_count = slot_count + 1'b1;
     end else begin
       next_slot_count = slot_count;
@@ -67,7 +71,7 @@
       slot_count <= next_slot_count;
       if (win_end) begin
         filled <= '0;
-      end else if (accept) begin
+      end else if (accept_clean) begin
         for (int s = 0; s < K; s++) begin
           if (slot_count == SLOT_BITS'(s)) begin
             filled[s] <= 1'b1;
--- a/rtl/cwe_cdc.sv
+++ b/rtl/cwe_cdc.sv
@@ -23,6 +23,7 @@
   input  logic [17:0]  res_clip_count,
   input  logic [15:0]  res_int_count,
   input  logic [3:0]   res_dlane,
+  input  logic         out_sat,
   output logic         res_req,
   input  logic         res_ack,
   output logic [383:0] result_weights,
@@ -31,6 +32,7 @@
   output logic [3:0]   result_dlane,
   output logic [17:0]  result_clip_count,
   output logic [15:0]  result_int_count,
+  output logic         result_sat,
   output logic         overrun_flag,
   output logic         frame_err_flag,
   output logic         busy_flag
@@ -114,6 +116,28 @@
     end
   end
 
+  // A1: saturated outputs since the last result load, carried with the next result
+  logic sat_seen;
+  logic sat_collect;
+
+  assign sat_seen = sat_collect | out_sat;
+
+  always_ff @(posedge clk or negedge rst_sync_n) begin
+    if (!rst_sync_n) begin
+      sat_collect <= 1'b0;
+    end else if (post) begin
+      sat_collect <= 1'b0;
+    end else begin
+      sat_collect <= sat_seen;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (post) begin
+      result_sat <= sat_seen;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (post) begin
       result_weights <= pi_weights;
