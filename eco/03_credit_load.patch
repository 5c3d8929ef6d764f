# ==========================================================================
# 03_credit_load.patch : CRD_LOAD keeps the credits in use counted
# ==========================================================================

--- a/rtl/fcvt_credit.v
+++ b/rtl/fcvt_credit.v
@@ -65,26 +65,41 @@
 
     reg  [39:0] record;
     reg  [39:0] record_next;
+    reg  [39:0] record_load;
+    reg  [39:0] limit_held;
     reg  [19:0] take;
 
+    // A load moves each counter by the change of its limit, so that the
+    // credits in use and that cycle's take and return stay counted
     always @(*) begin
         take = mode_bypass ? bp_take_count : pk_take_count;
         for (c = 0; c < 5; c = c + 1) begin
             record_next[8*c +: 8] = record[8*c +: 8]
                                   - {4'd0, take[4*c +: 4]}
                                   + {4'd0, fabric_ret[4*c +: 4]};
+            record_load[8*c +: 8] = record_next[8*c +: 8]
+                                  + cfg_limit[8*c +: 8]
+                                  - limit_held[8*c +: 8];
         end
     end
 
-    // A load wins over that cycle's returns and takes
     always @(posedge clk) begin
-        if (rst || crd_load) begin
+        if (rst) begin
             record <= cfg_limit;
+        end else if (crd_load) begin
+            record <= record_load;
         end else begin
             record <= record_next;
         end
     end
 
+    // Limits in force since the last reset or load
+    always @(posedge clk) begin
+        if (rst || crd_load) begin
+            limit_held <= cfg_limit;
+        end
+    end
+
     assign cr_record = record;
 
     always @(posedge clk) begin
--- a/rtl/fcvt_pack.v
+++ b/rtl/fcvt_pack.v
@@ -143,9 +143,10 @@
     reg  [7:0]   returned;
     reg          load_late;
 
-    // The record takes a load one cycle before the copy can see it, so the
-    // copy loads for one more cycle after a load request
-    wire         copy_load = sw_rst || cr_load || load_late;
+    // A load request can lower the record by the change of a limit, which
+    // the copy cannot see, so the copy holds no credit in the next cycle and
+    // loads from the record in the cycle after
+    wire         copy_load = sw_rst || load_late;
 
     // Both arms are worked out in full, so that the reset, which has a large
     // fanout, selects only at the register inputs
@@ -157,22 +158,28 @@
             returned = cr_ret_valid[c] ? {4'd0, cr_ret_count[4*c +: 4]} : 8'd0;
             running  = credit[8*c +: 8] - {4'd0, take_prev[4*c +: 4]} + returned;
             loaded   = cr_record[8*c +: 8] - {4'd0, take_prev[4*c +: 4]} + returned;
-            credit_next[8*c +: 8] = copy_load ? loaded : running;
+            if (cr_load) begin
+                credit_next[8*c +: 8] = 8'd0;
+            end else if (copy_load) begin
+                credit_next[8*c +: 8] = loaded;
+            end else begin
+                credit_next[8*c +: 8] = running;
+            end
             for (s = 1; s <= 16; s = s + 1) begin
-                credit_ge_next[16*c + s - 1] = copy_load ? (loaded >= s[7:0]) : (running >= s[7:0]);
+                credit_ge_next[16*c + s - 1] = !cr_load && (copy_load ? (loaded >= s[7:0]) : (running >= s[7:0]));
             end
         end
     end
 
+    // A load in the last cycle of sw_rst still needs its late cycle
     always @(posedge sw_clk) begin
         credit    <= credit_next;
         credit_ge <= credit_ge_next;
+        load_late <= cr_load;
         if (sw_rst) begin
             take_prev <= 20'd0;
-            load_late <= 1'b0;
         end else begin
             take_prev <= take;
-            load_late <= cr_load;
         end
     end
 
