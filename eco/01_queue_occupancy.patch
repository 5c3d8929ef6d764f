# ==========================================================================
# 01_queue_occupancy.patch : mode change waits for every queued word
# ==========================================================================

--- a/rtl/fcvt.v
+++ b/rtl/fcvt.v
@@ -130,6 +130,7 @@
     wire [19:0]           hq_ret;
     /* verilator lint_on UNUSEDSIGNAL */
     wire [11:0]           dq_lines;
+    wire [5:0]            queue_occupied;
     wire                  pk_claim_valid;
     wire                  pk_claim_class;
     wire [1:0]            pk_claim_count;
@@ -328,6 +329,7 @@
         .hd_mem     (hd_mem[511:0]),
         .pop        (pop[3:0]),
         .ret_count  (hq_ret[3:0]),
+        .occupied   (queue_occupied[0]),
         .bist_start (bist_start),
         .bist_done  (sw_bist_done[0]),
         .bist_fail  (sw_bist_fail[0])
@@ -347,6 +349,7 @@
         .hd_mem     (hd_mem[1023:512]),
         .pop        (pop[7:4]),
         .ret_count  (hq_ret[7:4]),
+        .occupied   (queue_occupied[1]),
         .bist_start (bist_start),
         .bist_done  (sw_bist_done[1]),
         .bist_fail  (sw_bist_fail[1])
@@ -366,6 +369,7 @@
         .hd_mem     (hd_mem[1535:1024]),
         .pop        (pop[11:8]),
         .ret_count  (hq_ret[11:8]),
+        .occupied   (queue_occupied[2]),
         .bist_start (bist_start),
         .bist_done  (sw_bist_done[2]),
         .bist_fail  (sw_bist_fail[2])
@@ -385,6 +389,7 @@
         .hd_mem     (hd_mem[2047:1536]),
         .pop        (pop[15:12]),
         .ret_count  (hq_ret[15:12]),
+        .occupied   (queue_occupied[3]),
         .bist_start (bist_start),
         .bist_done  (sw_bist_done[3]),
         .bist_fail  (sw_bist_fail[3])
@@ -404,6 +409,7 @@
         .hd_mem     (hd_mem[2559:2048]),
         .pop        (pop[19:16]),
         .ret_count  (hq_ret[19:16]),
+        .occupied   (queue_occupied[4]),
         .bist_start (bist_start),
         .bist_done  (sw_bist_done[4]),
         .bist_fail  (sw_bist_fail[4])
@@ -423,6 +429,7 @@
         .dq_win_chunk   (dq_win_chunk),
         .pk_take        (pk_take),
         .ret_line       (ret_line),
+        .occupied       (queue_occupied[5]),
         .bist_start     (bist_start),
         .bist_done      (sw_bist_done[8:5]),
         .bist_fail      (sw_bist_fail[8:5])
@@ -446,6 +453,7 @@
         .hd_mem         (hd_mem),
         .pop            (pop),
         .dq_lines       (dq_lines),
+        .queue_occupied (queue_occupied),
         .dq_win_count   (dq_win_count),
         .dq_win_chunk   (dq_win_chunk),
         .pk_claim_valid (pk_claim_valid),
--- a/rtl/fcvt_dataq.v
+++ b/rtl/fcvt_dataq.v
@@ -19,6 +19,7 @@
     output wire [255:0] dq_win_chunk,
     input  wire [1:0]   pk_take,
     output reg  [1:0]   ret_line,
+    output wire         occupied,
 
     input  wire         bist_start,
     output wire [3:0]   bist_done,
@@ -201,6 +202,11 @@
 
     assign dq_win_chunk = {window1, window0};
 
+    // Complete lines, a partial line of either part, claims not yet read,
+    // reads on their way to the window and chunks in it
+    assign occupied = (dq_lines != 12'd0) | (write_chunk != 4'd0) | (claim_cnt != 7'd0)
+                    | (held != 2'b00) | (dq_win_count != 2'd0);
+
     // ----------------------------------------------------------------------
     // Read pointers and claims
     // ----------------------------------------------------------------------
--- a/rtl/fcvt_hdrq.v
+++ b/rtl/fcvt_hdrq.v
@@ -18,6 +18,7 @@
     output wire [511:0]        hd_mem,
     input  wire [3:0]          pop,
     output reg  [3:0]          ret_count,
+    output wire                occupied,
 
     input  wire                bist_start,
     output wire                bist_done,
@@ -195,6 +196,9 @@
     assign hd_count = head_cnt;
     assign hd_rdptr = head_rd;
 
+    // Words in the head, the tail, the macro or on their way from it
+    assign occupied = (head_cnt != 4'd0) | (tail_cnt != 5'd0) | (macro_cnt != 7'd0) | read_pend;
+
     genvar entry;
     generate
         for (entry = 0; entry < 8; entry = entry + 1) begin : g_head
--- a/rtl/fcvt_pack.v
+++ b/rtl/fcvt_pack.v
@@ -12,6 +12,7 @@
     output wire [19:0]   pop,
 
     input  wire [11:0]   dq_lines,
+    input  wire [5:0]    queue_occupied,
     input  wire [1:0]    dq_win_count,
     input  wire [255:0]  dq_win_chunk,
     output reg           pk_claim_valid,
@@ -771,11 +772,15 @@
     assign pk_beat  = out_data;
 
     // Idle also needs empty queues, so that no message is left behind by a
-    // change to bypass mode
-    assign pk_idle  = !flit_open && chunks_owed == 9'd0 && owed_claimed == 4'd0
-                   && hd_count == 20'd0 && dq_lines == 12'd0 && dq_win_count == 2'd0
-                   && !s1_valid && !open_sealed
-                   && used == 8'd0 && !read_valid && !out_valid && !next_valid;
+    // change to bypass mode. A queue counts with every word that it holds,
+    // not only its head, since a head can stand empty over a loaded tail
+    // or macro. The occupancy covers the head counts, lines and window, so
+    // they are not repeated here, which keeps the path to the mode
+    // controller as short as before.
+    wire   flow_idle = !flit_open && chunks_owed == 9'd0 && owed_claimed == 4'd0
+                    && !s1_valid && !open_sealed
+                    && used == 8'd0 && !read_valid && !out_valid && !next_valid;
+    assign pk_idle   = flow_idle && queue_occupied == 6'd0;
 
     // ----------------------------------------------------------------------
     // Pending image macros and BIST
