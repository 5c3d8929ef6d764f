# ==========================================================================
# 07_credit_owed_cases.patch : testbench cases of limits lowered below credits in use
# ==========================================================================

--- a/model/fcvt_model.sv
+++ b/model/fcvt_model.sv
@@ -1363,6 +1363,7 @@
     int            return_max;
     int            trickle [CLASSES];
     longint        trickle_next [CLASSES];
+    int            let_through [CLASSES];
     TimeQueue      return_due [CLASSES];
     int            messages [CLASSES];
 
@@ -1507,6 +1508,7 @@
         released[c] = -1;
         trickle[c] = 0;
         trickle_next[c] = 0;
+        let_through[c] = 0;
         messages[c] = 0;
         clear_returns(c);
       end
@@ -1574,14 +1576,15 @@
       end
     endfunction
 
-    // A new limit with credits in use, which stay counted
+    // A new limit with credits in use, which stay counted. A limit lowered
+    // below the credits in use leaves the count below zero, and the block
+    // may send nothing of the class until the returns raise it above zero.
     function void move_limit(int cls, int value);
       credits[cls] += value - limit[cls];
       limit[cls]    = value;
       if (credits[cls] < 0) begin
-        bench_fail($sformatf("class %0d limit lowered to %0d, below the %0d credits in use", cls, value,
-                             value - credits[cls]));
-        credits[cls] = 0;
+        note($sformatf("fabric: class %0d limit lowered to %0d with %0d credits in use", cls, value,
+                       value - credits[cls]));
       end
     endfunction
 
@@ -1813,11 +1816,11 @@
     function void charge(int seq);
       parse(cur, 0);
       for (int c = 0; c < CLASSES; c++) begin
-        credits[c] -= parse_count[c];
-        if (credits[c] < 0) begin
-          bench_fail($sformatf("flit %0d carries a class %0d message without a fabric credit", seq, c));
-          credits[c] = 0;
+        if (parse_count[c] > 0 && credits[c] < parse_count[c]) begin
+          bench_fail($sformatf("flit %0d carries a class %0d message without a fabric credit (%0d messages, %0d credits)",
+                               seq, c, parse_count[c], credits[c]));
         end
+        credits[c] -= parse_count[c];
       end
     endfunction
 
@@ -2073,14 +2076,21 @@
             released[c]   = cycle;
           end
         end
-        if (!hold[c]) begin
+        // a held class gives back only the returns let through
+        if (!hold[c] || let_through[c] > 0) begin
           while (queue.items.size() > 0 && queue.items[0] <= cycle && amount < 15) begin
             if (trickle[c] > 0 && (amount > 0 || cycle < trickle_next[c])) begin
               break;
             end
+            if (hold[c] && amount == let_through[c]) begin
+              break;
+            end
             void'(queue.items.pop_front());
             amount++;
           end
+          if (hold[c]) begin
+            let_through[c] -= amount;
+          end
         end
         if (amount > 0) begin
           if (trickle[c] > 0) begin
--- a/tb/fcvt_tb.sv
+++ b/tb/fcvt_tb.sv
@@ -1145,7 +1145,7 @@
 
   task automatic wait_no_credit(input int cls, input int timeout);
     longint start = cycle;
-    while (fabric.credits[cls] != 0) begin
+    while (fabric.credits[cls] > 0) begin
       @(posedge clk);
       if (cycle - start > timeout) begin
         bench_fail($sformatf("class %0d never ran out of fabric credits", cls));
@@ -1316,12 +1316,19 @@
   // New limits loaded while messages are in use. The fabric holds the
   // returns of those classes, and its buffer count follows each limit: a
   // raise is made before the write, so that it is in force before the load
-  // can be, and a lowering once the write has ended, after the load.
+  // can be, and a lowering once the write has ended, after the load. A
+  // limit lowered below the credits in use leaves its counter below zero,
+  // which CRD_COUNTn reads as 0, and the class then sends nothing until
+  // enough returns have come back.
   task automatic load_in_use(input int in_use [CLASSES], input int limits [CLASSES], input string what);
     int          errors_before = error_count;
     int          prior [CLASSES];
+    int          most [CLASSES];
     logic [31:0] value;
     longint      start;
+    for (int c = 0; c < CLASSES; c++) begin
+      most[c] = limits[c] > in_use[c] ? limits[c] : in_use[c];
+    end
     profile(0, 0, 0, 0, 0, 4, 50, 16);
     pacing(0, 2, 0, 0);
     for (int c = 0; c < CLASSES; c++) begin
@@ -1354,7 +1361,7 @@
       end
     end
     for (int c = 0; c < CLASSES; c++) begin
-      expect_reg(REG_CRD_COUNT + 12'(4*c), 32'(limits[c] - in_use[c]), {what, ", counter after the load"});
+      expect_reg(REG_CRD_COUNT + 12'(4*c), 32'(most[c] - in_use[c]), {what, ", counter after the load"});
     end
     read_status(value);
     if (value[ST_AT_LIMIT]) begin
@@ -1364,7 +1371,7 @@
     // the rest of each limit is spent, and no more
     for (int c = 0; c < CLASSES; c++) begin
       if (in_use[c] != 0) begin
-        device.remaining[c] = limits[c] - in_use[c] + 3;
+        device.remaining[c] = most[c] - in_use[c] + 3;
       end
     end
     device.sending = 1;
@@ -1377,7 +1384,7 @@
     end
     cycles(150);
     for (int c = 0; c < CLASSES; c++) begin
-      if (in_use[c] != 0 && fabric.messages[c] - prior[c] != limits[c]) begin
+      if (in_use[c] != 0 && fabric.messages[c] - prior[c] != most[c]) begin
         bench_fail($sformatf("%s: class %0d sent %0d messages on a limit of %0d with the returns held", what, c,
                              fabric.messages[c] - prior[c], limits[c]));
       end
@@ -1394,9 +1401,9 @@
     drain(8000, 1, what);
     for (int c = 0; c < CLASSES; c++) begin
       fabric.trickle[c] = 0;
-      if (in_use[c] != 0 && fabric.messages[c] - prior[c] != limits[c] + 3) begin
+      if (in_use[c] != 0 && fabric.messages[c] - prior[c] != most[c] + 3) begin
         bench_fail($sformatf("%s: class %0d delivered %0d of %0d messages", what, c,
-                             fabric.messages[c] - prior[c], limits[c] + 3));
+                             fabric.messages[c] - prior[c], most[c] + 3));
       end
     end
     check_credit_registers(what);
@@ -1568,6 +1575,215 @@
     $display("credits: CRD_LOAD in bypass mode with every limit changed left the counters of record as they were");
   endtask
 
+  // CRD_LIMIT0 lowered from 32 to 2 by a load while count class 0 messages
+  // arrive, two a device flit, the first flit aimed at clk edge target of
+  // the write as in load_with_message. The fabric holds its class 0
+  // returns. The messages picked before the load stay in use, so the
+  // counter can stand below zero, and CRD_COUNT0 then reads 0. The
+  // messages still queued and a later batch may leave only while the
+  // counter is above zero. The returns are given back one at a time, and
+  // each return past those owed must let exactly one message go.
+  //
+  // The fabric lowers its own count once the messages sent around the load
+  // have arrived, so that those picked before the load are charged to the
+  // old limit, and their number is checked instead. The record takes the
+  // load at the edge ACCESS_TO_LOAD edges after the first clk edge of the
+  // access phase, and a pick registered at that edge or before it counts
+  // against the old limit. With the packer idle and every credit back, the
+  // messages of a device flit are picked FLIT_TO_PICK edges after the edge
+  // that samples its first beat. The limit of 2 lets out the larger of 2
+  // and the number picked before the load.
+  localparam int FLIT_TO_PICK = 7;
+
+  task automatic load_owed(input int target, input int count, output int beat_offset, output int picked);
+    int          errors_before = error_count;
+    int          late = 6;
+    int          prior;
+    int          edges;
+    int          waited;
+    int          load_edge;
+    int          out;
+    int          most;
+    int          queued;
+    int          expected;
+    int          counter;
+    int          built [$];
+    realtime     t_plan;
+    realtime     t_setup;
+    realtime     t_access;
+    realtime     t_sof;
+    realtime     t_built [$];
+    longint      start;
+    logic [31:0] value;
+    string       what;
+
+    if (!fabric.returns_done() || fabric.limit[S2M_NDR] != 32) begin
+      bench_fail("CRD_LIMIT0 lowered below the credits in use: not every credit back at the start");
+    end
+    profile(1, 0, 0, 0, 0, 2, 100, 4);
+    pacing(0, 0, 0, 0);
+    for (int c = 0; c < CLASSES; c++) begin
+      device.remaining[c] = 0;
+    end
+    fabric.hold[S2M_NDR] = 1;
+    prior = fabric.messages[S2M_NDR];
+    apb_write(REG_CRD_LIMIT, 32'd2);
+
+    // The load and the messages around it. A flit built by a falling clk
+    // edge reaches the block at the next rising edge at the latest.
+    @(posedge pclk);
+    t_plan = $realtime;
+    edges  = int'($floor((t_plan + 10.0 - t_clk_edge) / period_ns));
+    t_sof  = -1.0;
+    fork
+      begin
+        @(posedge pclk);
+        write_ctrl(32'(1) << CTRL_CRD_LOAD);
+      end
+      begin
+        wait (apb_psel === 1'b1);
+        @(posedge pclk);
+        t_setup = $realtime;
+        @(posedge pclk);
+        @(posedge clk);
+        t_access = $realtime;
+      end
+      begin
+        repeat (target - 2 + edges) @(posedge clk);
+        @(negedge clk);
+        device.remaining[S2M_NDR] = count;
+        device.sending = 1;
+        waited = 0;
+        do begin
+          @(posedge clk);
+          waited++;
+          if (t_sof < 0.0 && rx_valid && rx_sof) begin
+            t_sof = $realtime;
+          end
+          @(negedge clk);
+          t_built.push_back($realtime + period_ns / 2.0);
+          built.push_back(count - device.remaining[S2M_NDR]);
+        end while ((device.remaining[S2M_NDR] != 0 || t_sof < 0.0) && waited < 200);
+      end
+    join
+    beat_offset = int'($ceil((t_sof - t_setup) / period_ns));
+    load_edge   = int'($ceil((t_access - t_setup) / period_ns)) + ACCESS_TO_LOAD;
+    what        = $sformatf("CRD_LIMIT0 lowered to 2, %0d class 0 messages from cycle %0d of the write", count,
+                            beat_offset);
+    if (t_sof < 0.0 || device.remaining[S2M_NDR] != 0) begin
+      bench_fail($sformatf("%s: the device did not send its messages", what));
+    end
+
+    // messages picked before the load
+    picked = 0;
+    foreach (built[i]) begin
+      if (int'($ceil((t_built[i] - t_setup) / period_ns)) <= load_edge - FLIT_TO_PICK) begin
+        picked = built[i];
+      end
+    end
+    most = picked > 2 ? picked : 2;
+
+    // the messages picked around the load have left
+    cycles(80);
+    out = fabric.messages[S2M_NDR] - prior;
+    note($sformatf("bench: %s, %0d picked before the load at edge %0d, %0d out", what, picked, load_edge, out));
+    if (out != most) begin
+      bench_fail($sformatf("%s: class 0 sent %0d messages around the load, %0d picked before it, %0d expected",
+                           what, out, picked, most));
+    end
+    fabric.move_limit(S2M_NDR, 2);
+    counter = 2 - out;
+    expect_reg(REG_CRD_COUNT, 32'(counter > 0 ? counter : 0),
+               $sformatf("%s, CRD_COUNT0 with the counter at %0d", what, counter));
+    read_status(value);
+    if (value[ST_AT_LIMIT]) begin
+      bench_fail($sformatf("%s: STATUS.CRD_AT_LIMIT high with the counter at %0d", what, counter));
+    end
+
+    // a later batch with the returns still held
+    queued = count - out + late;
+    device.remaining[S2M_NDR] = late;
+    device.sending = 1;
+    start = cycle;
+    while (!device.idle() && cycle - start < 3000) begin
+      @(posedge clk);
+    end
+    cycles(150);
+    if (fabric.messages[S2M_NDR] - prior != out) begin
+      bench_fail($sformatf("%s: class 0 sent %0d messages against a limit of 2 with the returns held, %0d expected",
+                           what, fabric.messages[S2M_NDR] - prior, out));
+    end
+
+    // Returns one at a time. After a mismatch the returns still go back
+    // one at a time, unchecked, since each later step would fail as well.
+    for (int k = 1; k <= count + late; k++) begin
+      fabric.let_through[S2M_NDR] = 1;
+      start = cycle;
+      while (fabric.let_through[S2M_NDR] != 0 && cycle - start < 200) begin
+        @(posedge clk);
+      end
+      if (fabric.let_through[S2M_NDR] != 0) begin
+        bench_fail($sformatf("%s: return %0d not given back", what, k));
+        fabric.let_through[S2M_NDR] = 0;
+        break;
+      end
+      cycles(40);
+      if (error_count != errors_before) begin
+        continue;
+      end
+      expected = k - out + 2;
+      expected = expected < 0 ? 0 : (expected > queued ? queued : expected);
+      if (fabric.messages[S2M_NDR] - prior - out != expected) begin
+        bench_fail($sformatf("%s: %0d of the %0d waiting messages sent after %0d returns, %0d expected", what,
+                             fabric.messages[S2M_NDR] - prior - out, queued, k, expected));
+      end
+      counter = 2 - out - expected + k;
+      expect_reg(REG_CRD_COUNT, 32'(counter > 0 ? counter : 0),
+                 $sformatf("%s, CRD_COUNT0 after %0d returns with the counter at %0d", what, k, counter));
+    end
+
+    // every credit back
+    fabric.hold[S2M_NDR] = 0;
+    drain(4000, 1, what);
+    if (fabric.messages[S2M_NDR] - prior != count + late) begin
+      bench_fail($sformatf("%s: class 0 delivered %0d of %0d messages", what, fabric.messages[S2M_NDR] - prior,
+                           count + late));
+    end
+    check_credit_registers(what);
+  endtask
+
+  // Loads ahead of, during and after the picks of six to eight messages
+  task automatic owed_sweep();
+    int counts [3] = '{6, 7, 8};
+    int beat_offset;
+    int picked;
+    int first  = 1000;
+    int last   = -1000;
+    int ahead  = 0;
+    int during = 0;
+    int after  = 0;
+    for (int k = 0; k < 13; k++) begin
+      int count = counts[k % 3];
+      load_owed(k - 6, count, beat_offset, picked);
+      first = beat_offset < first ? beat_offset : first;
+      last  = beat_offset > last ? beat_offset : last;
+      if (picked == 0) begin
+        ahead++;
+      end else if (picked < count) begin
+        during++;
+      end else begin
+        after++;
+      end
+      set_limit_all(32);
+    end
+    $display("credits: CRD_LIMIT0 lowered to 2 in 13 loads, the first class 0 flit at cycle %0d to %0d of the write: %0d loads ahead of the picks, %0d during, %0d after",
+             first, last, ahead, during, after);
+    if (ahead == 0 || during == 0 || after == 0) begin
+      bench_fail($sformatf("CRD_LIMIT0 lowered below the credits in use: %0d loads ahead of the picks, %0d during, %0d after",
+                           ahead, during, after));
+    end
+  endtask
+
   task automatic test_credits();
     int classes [3] = '{S2M_NDR, D2H_REQ, D2H_RSP};
     int extras [3]  = '{1, 2, 12};
@@ -1587,6 +1803,10 @@
     load_in_use('{0, 0, 12, 0, 0}, '{32, 32, 16, 32, 32}, "D2H Req limit lowered with 12 in use");
     load_in_use('{0, 0, 0, 12, 0}, '{32, 32, 32, 12, 32}, "D2H Rsp limit lowered to the 12 in use");
     load_in_use('{10, 6, 10, 10, 6}, '{40, 32, 10, 20, 8}, "every class in use, four limits changed");
+    load_in_use('{12, 0, 0, 0, 0}, '{4, 32, 32, 32, 32}, "S2M NDR limit lowered below the 12 in use");
+
+    // CRD_LIMIT0 lowered below the credits in use around the picks
+    owed_sweep();
 
     // one data class stalled while the other spends its credits
     data_stall(D2H_DATA);
@@ -2310,7 +2530,7 @@
         @(posedge clk);
       end
       fabric.hold[cls] = 1;
-      while (drain_open && fabric.credits[cls] != 0 && fabric.messages[cls] - prior < total) begin
+      while (drain_open && fabric.credits[cls] > 0 && fabric.messages[cls] - prior < total) begin
         @(posedge clk);
       end
       cycles(16);
@@ -2325,7 +2545,7 @@
   task automatic release_one(input int cls);
     fabric.trickle[cls] = 1;
     fabric.hold[cls]    = 0;
-    while (drain_open && fabric.credits[cls] == 0) begin
+    while (drain_open && fabric.credits[cls] <= 0) begin
       @(posedge clk);
     end
     fabric.hold[cls]    = 1;
