diff -ru a/rtl/rdch_group.v b/rtl/rdch_group.v
--- a/rtl/rdch_group.v
+++ b/rtl/rdch_group.v
@@ -253,6 +253,7 @@
     wire [11:0] timing_error_s12;
     wire [9:0]  y_g_s12;
     wire        lock;
+    wire        hop_s13;
     wire [19:0] freq;
     wire [15:0] skew_rate;
 
@@ -306,12 +307,14 @@
         .baud_s11(baud_s11),
         .y_g_s11(y_g_s11),
         .target(target_q),
+        .loop_enable(enable_q[0]),
         .baud_s12(baud_s12),
         .decision_s12(decision_s12),
         .neg_err_s12(neg_err_s12),
         .timing_error_s12(timing_error_s12),
         .y_g_s12(y_g_s12),
-        .lock(lock)
+        .lock(lock),
+        .hop_s13(hop_s13)
     );
 
     rdch_loop_filter u_loop_filter (
@@ -320,6 +323,7 @@
         .slot(slot),
         .baud_s12(baud_s12),
         .timing_error_s12(timing_error_s12),
+        .hop_s13(hop_s13),
         .loop_enable(enable_q[0]),
         .velocity_enable(enable_q[3]),
         .kp(kp_q),
diff -ru a/rtl/rdch_loop_filter.v b/rtl/rdch_loop_filter.v
--- a/rtl/rdch_loop_filter.v
+++ b/rtl/rdch_loop_filter.v
@@ -6,6 +6,7 @@
     input  wire [2:0]  slot,
     input  wire        baud_s12,
     input  wire [11:0] timing_error_s12,
+    input  wire        hop_s13,
     input  wire        loop_enable,
     input  wire        velocity_enable,
     input  wire [4:0]  kp,
@@ -71,9 +72,11 @@
     reg [21:0] d_offset;
     reg [25:0] d_skew;
     reg [25:0] d_rate;
+    reg        hop_s14;
 
     always @(posedge clk) begin
         if (rst) begin
+            hop_s14 <= 1'b0;
             update_s13 <= 1'b0;
             d_theta <= 22'd0;
             d_freq <= 22'd0;
@@ -81,6 +84,7 @@
             d_skew <= 26'd0;
             d_rate <= 26'd0;
         end else begin
+            hop_s14 <= hop_s13;
             update_s13 <= baud_s12 & loop_enable;
             d_theta <= update_s13 ? theta_term : 22'd0;
             d_freq <= update_s13 ? freq_term : 22'd0;
@@ -111,20 +115,38 @@
     wire skew_in_range = (skew_sum[26:19] == 8'h00) | (skew_sum[26:19] == 8'hFF);
     wire rate_in_range = (rate_sum[26:15] == 12'h000) | (rate_sum[26:15] == 12'hFFF);
 
+    // The false-lock step lands with its event's correction: bit 19 of the
+    // sum flips, half a symbol either way with the symbol count kept, and the
+    // integrators clear. With the velocity feedback on, F and R do not steer
+    // the phase, so they keep their values for the top's average.
+    wire clear_own = hop_s14 & ~velocity_enable;
+
     always @(posedge clk) begin
-        if (rst) begin
-            theta <= 24'd0;
+        if (rst | clear_own) begin
             freq <= 20'd0;
-            skew <= 20'd0;
             skew_rate <= 16'd0;
         end else begin
-            theta <= theta_sum;
             freq <= freq_in_range ? freq_sum[19:0] : {freq_sum[22], {19{~freq_sum[22]}}};
-            skew <= skew_in_range ? skew_sum[19:0] : {skew_sum[26], {19{~skew_sum[26]}}};
             skew_rate <= rate_in_range ? rate_sum[15:0] : {rate_sum[26], {15{~rate_sum[26]}}};
         end
     end
 
+    always @(posedge clk) begin
+        if (rst | hop_s14) begin
+            skew <= 20'd0;
+        end else begin
+            skew <= skew_in_range ? skew_sum[19:0] : {skew_sum[26], {19{~skew_sum[26]}}};
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
+            theta <= 24'd0;
+        end else begin
+            theta <= theta_sum ^ {4'd0, hop_s14, 19'd0};
+        end
+    end
+
     // Track offsets
     // The event at S14 and the phase sum serve the same track, so both read
     // position 0, and the sum sees the offset before this cycle's correction.
diff -ru a/rtl/rdch_ted.v b/rtl/rdch_ted.v
--- a/rtl/rdch_ted.v
+++ b/rtl/rdch_ted.v
@@ -6,14 +6,19 @@
     input  wire        baud_s11,
     input  wire [9:0]  y_g_s11,
     input  wire [7:0]  target,
+    input  wire        loop_enable,
     output reg         baud_s12,
     output reg  [1:0]  decision_s12,
     output reg  [10:0] neg_err_s12,
     output reg  [11:0] timing_error_s12,
     output reg  [9:0]  y_g_s12,
-    output reg         lock
+    output reg         lock,
+    output reg         hop_s13
 );
 
+    // Lock windows in a row without lock before the false-lock step
+    localparam [3:0] HOP_WINDOWS = 4'd10;
+
     // Previous decision and sample of each track, at S11
     wire [95:0] previous_slots;
     wire [1:0]  a_prev = previous_slots[11:10];
@@ -86,6 +91,35 @@
     reg [4:0] miss_count;
     wire [4:0] miss_next = (miss & ~miss_count[4]) ? miss_count + 5'd1 : miss_count;
 
+    // False-lock step
+    // Until the first window with lock, with the loop closed, a window that
+    // ends without lock counts; the HOP_WINDOWS-th in a row asks the loop
+    // filter, with this event's correction, to step the head phase by half a
+    // symbol and clear its integrators. A group that has locked once never
+    // steps, so a fade in traffic cannot move a good phase. A window with
+    // lock, or an open loop, clears the count.
+    reg  [3:0] unlocked_count;
+    reg        acquired;
+    wire       window_end = baud_s12 & (window_count == 8'd255);
+    wire       hop_due = unlocked_count == HOP_WINDOWS - 4'd1;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            unlocked_count <= 4'd0;
+            acquired <= 1'b0;
+            hop_s13 <= 1'b0;
+        end else begin
+            hop_s13 <= loop_enable & window_end & miss_next[4] & hop_due & ~acquired;
+            if (~loop_enable) begin
+                unlocked_count <= 4'd0;
+                acquired <= 1'b0;
+            end else if (window_end) begin
+                unlocked_count <= (miss_next[4] & ~hop_due & ~acquired) ? unlocked_count + 4'd1 : 4'd0;
+                acquired <= acquired | ~miss_next[4];
+            end
+        end
+    end
+
     always @(posedge clk) begin
         if (rst) begin
             baud_s12 <= 1'b0;
