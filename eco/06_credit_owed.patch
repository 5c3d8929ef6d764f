# ==========================================================================
# 06_credit_owed.patch : counters of record and the packer's copy below zero
# ==========================================================================

--- a/rtl/fcvt.v
+++ b/rtl/fcvt.v
@@ -187,7 +187,8 @@
     wire                  bp_crc_error;
     wire                  bp_retry_sent;
     wire                  bp_idle;
-    wire [39:0]           cr_record;
+    wire [44:0]           cr_record;
+    wire [39:0]           cr_count;
     wire [4:0]            cr_ret_valid;
     wire [19:0]           cr_ret_count;
     wire                  at_limit;
@@ -580,6 +581,7 @@
         .grant_conv    (grant_conv),
         .grant_byp     (grant_byp),
         .cr_record     (cr_record),
+        .cr_count      (cr_count),
         .cr_ret_valid  (cr_ret_valid),
         .cr_ret_count  (cr_ret_count),
         .at_limit      (at_limit),
@@ -649,7 +651,7 @@
         .bist_done      (bist_done),
         .bist_fail      (bist_fail),
         .power_state    (power_state),
-        .cr_record      (cr_record),
+        .cr_record      (cr_count),
         .bist_result    (bist_result),
         .crc_error      (cv_crc_error || bp_crc_error),
         .retry_sent     (cv_retry_sent || bp_retry_sent)
--- a/rtl/fcvt_credit.v
+++ b/rtl/fcvt_credit.v
@@ -18,7 +18,8 @@
     input  wire         grant_conv,
     input  wire         grant_byp,
 
-    output wire [39:0]  cr_record,
+    output wire [44:0]  cr_record,
+    output reg  [39:0]  cr_count,
     output wire [4:0]   cr_ret_valid,
     output wire [19:0]  cr_ret_count,
     output reg          at_limit,
@@ -63,9 +64,14 @@
     // Counters of record
     // ----------------------------------------------------------------------
 
-    reg  [39:0] record;
-    reg  [39:0] record_next;
-    reg  [39:0] record_load;
+    // Each counter is nine bits with a sign. A load that lowers a limit
+    // below the credits in use leaves the counter below zero, and returns
+    // raise it again. cr_count gives each counter as CRD_COUNTn reads it,
+    // 0 while the counter is below zero.
+    reg  [44:0] record;
+    reg  [44:0] record_next;
+    reg  [44:0] record_load;
+    reg  [44:0] record_limit;
     reg  [39:0] limit_held;
     reg  [19:0] take;
 
@@ -74,18 +80,20 @@
     always @(*) begin
         take = mode_bypass ? bp_take_count : pk_take_count;
         for (c = 0; c < 5; c = c + 1) begin
-            record_next[8*c +: 8] = record[8*c +: 8]
-                                  - {4'd0, take[4*c +: 4]}
-                                  + {4'd0, fabric_ret[4*c +: 4]};
-            record_load[8*c +: 8] = record_next[8*c +: 8]
-                                  + cfg_limit[8*c +: 8]
-                                  - limit_held[8*c +: 8];
+            record_limit[9*c +: 9] = {1'b0, cfg_limit[8*c +: 8]};
+            record_next[9*c +: 9]  = record[9*c +: 9]
+                                   - {5'd0, take[4*c +: 4]}
+                                   + {5'd0, fabric_ret[4*c +: 4]};
+            record_load[9*c +: 9]  = record_next[9*c +: 9]
+                                   + {1'b0, cfg_limit[8*c +: 8]}
+                                   - {1'b0, limit_held[8*c +: 8]};
+            cr_count[8*c +: 8]     = record[9*c + 8] ? 8'd0 : record[9*c +: 8];
         end
     end
 
     always @(posedge clk) begin
         if (rst) begin
-            record <= cfg_limit;
+            record <= record_limit;
         end else if (crd_load) begin
             record <= record_load;
         end else begin
@@ -106,7 +114,7 @@
         if (rst) begin
             at_limit <= 1'b0;
         end else begin
-            at_limit <= record == cfg_limit;
+            at_limit <= record == record_limit;
         end
     end
 
@@ -146,7 +154,7 @@
         end else if (grant_conv) begin
             grant_left <= CONV_GRANT;
         end else if (grant_byp) begin
-            grant_left <= record;
+            grant_left <= cr_count;
         end else begin
             grant_left <= grant_next;
         end
--- a/rtl/fcvt_pack.v
+++ b/rtl/fcvt_pack.v
@@ -20,7 +20,7 @@
     output reg  [1:0]    pk_claim_count,
     output wire [1:0]    pk_take,
 
-    input  wire [39:0]   cr_record,
+    input  wire [44:0]   cr_record,
     input  wire          cr_load,
     input  wire [4:0]    cr_ret_valid,
     input  wire [19:0]   cr_ret_count,
@@ -130,17 +130,19 @@
 
     // Each class keeps ge[s-1] = (count >= s) for the count before the
     // previous cycle's take. Shifting by that take gives the table row, so
-    // the loop through the pick holds only a multiplexer.
-    reg  [39:0]  credit;
+    // the loop through the pick holds only a multiplexer. Each count is
+    // nine bits with a sign, as in the record, and a count at zero or below
+    // allows no pick.
+    reg  [44:0]  credit;
     reg  [19:0]  take_prev;
     reg  [79:0]  credit_ge;
-    reg  [39:0]  credit_next;
+    reg  [44:0]  credit_next;
     reg  [79:0]  credit_ge_next;
     reg  [19:0]  take;
 
-    reg  [7:0]   running;
-    reg  [7:0]   loaded;
-    reg  [7:0]   returned;
+    reg  [8:0]   running;
+    reg  [8:0]   loaded;
+    reg  [8:0]   returned;
     reg          load_late;
 
     // A load request can lower the record by the change of a limit, which
@@ -155,18 +157,19 @@
         integer s;
 
         for (c = 0; c < 5; c = c + 1) begin
-            returned = cr_ret_valid[c] ? {4'd0, cr_ret_count[4*c +: 4]} : 8'd0;
-            running  = credit[8*c +: 8] - {4'd0, take_prev[4*c +: 4]} + returned;
-            loaded   = cr_record[8*c +: 8] - {4'd0, take_prev[4*c +: 4]} + returned;
+            returned = cr_ret_valid[c] ? {5'd0, cr_ret_count[4*c +: 4]} : 9'd0;
+            running  = credit[9*c +: 9] - {5'd0, take_prev[4*c +: 4]} + returned;
+            loaded   = cr_record[9*c +: 9] - {5'd0, take_prev[4*c +: 4]} + returned;
             if (cr_load) begin
-                credit_next[8*c +: 8] = 8'd0;
+                credit_next[9*c +: 9] = 9'd0;
             end else if (copy_load) begin
-                credit_next[8*c +: 8] = loaded;
+                credit_next[9*c +: 9] = loaded;
             end else begin
-                credit_next[8*c +: 8] = running;
+                credit_next[9*c +: 9] = running;
             end
             for (s = 1; s <= 16; s = s + 1) begin
-                credit_ge_next[16*c + s - 1] = !cr_load && (copy_load ? (loaded >= s[7:0]) : (running >= s[7:0]));
+                credit_ge_next[16*c + s - 1] = !cr_load && (copy_load ? (!loaded[8] && loaded[7:0] >= s[7:0])
+                                                                      : (!running[8] && running[7:0] >= s[7:0]));
             end
         end
     end
