# ==========================================================================
# 02_mode_drain_classes.patch : testbench run of drains on every class
# ==========================================================================

--- a/tb/fcvt_tb.sv
+++ b/tb/fcvt_tb.sv
@@ -1903,6 +1903,7 @@
   int drain_class         = -1;
   int drain_release_after = 0;
   bit drain_open          = 0;
+  bit drain_split         = 0;
 
   // The withheld credits go back in one step. The class spends them at
   // once, runs out again, and its head refills from the macro before the
@@ -1910,6 +1911,9 @@
   task automatic release_rounds(input int cls, input int prior, input int total, input int release_after);
     cycles(release_after);
     while (drain_open && fabric.messages[cls] - prior < total) begin
+      if (drain_split) begin
+        release_one(cls);
+      end
       fabric.hold[cls] = 0;
       while (drain_open && fabric.credits[cls] != fabric.limit[cls]) begin
         @(posedge clk);
@@ -1923,6 +1927,21 @@
     fabric.hold[cls] = 0;
   endtask
 
+  // One credit goes back first and opens a flit, which a fill timer keeps
+  // open while the head refills from the macro. The rest then find both
+  // positions of a fresh beat, so that D2H Req, which fits two words a
+  // position, takes eight words in two cycles and empties its head.
+  task automatic release_one(input int cls);
+    fabric.trickle[cls] = 1;
+    fabric.hold[cls]    = 0;
+    while (drain_open && fabric.credits[cls] == 0) begin
+      @(posedge clk);
+    end
+    fabric.hold[cls]    = 1;
+    fabric.trickle[cls] = 0;
+    cycles(16);
+  endtask
+
   // The fabric withholds one class's credits until words of the class
   // stand in its tail and macro. The change to bypass is written, and the
   // credits are released release_after cycles after the write starts, so
@@ -1971,12 +1990,13 @@
     write_ctrl('0);
 
     // The device takes the bypass grant once every link credit of the
-    // queued words is back, which is before the queues can be empty.
+    // queued words is back, which is before the queues can be empty. The
+    // hold flag is left out, since with a fill timer the last round can end
+    // with every credit back and the class held again.
     start = cycle;
     forever begin
       @(posedge clk);
-      if (returned < 0 && fabric.messages[cls] - prior == total && !fabric.hold[cls] &&
-          fabric.returns_done()) begin
+      if (returned < 0 && fabric.messages[cls] - prior == total && fabric.returns_done()) begin
         returned = cycle;
       end
       if (device.mode == DEV_CONVERT && device.credits_full()) begin
@@ -2054,6 +2074,132 @@
   endtask
 
   // ==========================================================================
+  // Mode change during a drain, every class
+  // ==========================================================================
+
+  // The change to bypass is written while the lines of one data class are
+  // still arriving. Between flits a line stands part-written in the data
+  // queue, while the packer has taken every complete line and emptied the
+  // window.
+  task automatic arrival_change(input int cls, input int lead);
+    int     total = 24;
+    int     prior = fabric.messages[cls];
+    longint start;
+    note($sformatf("bench: change to bypass while class %0d arrives, written %0d cycles after the start",
+                   cls, lead));
+
+    profile(0, 0, 0, 0, 0, 2, 100, 32);
+    device.weight[cls] = 1;
+    pacing(4, 12, 40, 4);
+    device.remaining[cls] = total;
+    device.sending        = 1;
+
+    drain_class         = cls;
+    drain_release_after = lead;
+    drain_trial++;
+    drain_open = 1;
+    cycles(lead);
+    ctrl_shadow[CTRL_MODE_REQ] = 1;
+    write_ctrl('0);
+
+    // the device takes the grant once it is idle and every link credit is back
+    start = cycle;
+    forever begin
+      @(posedge clk);
+      if (device.mode == DEV_CONVERT && device.idle() && device.credits_full()) begin
+        device.start_bypass(fabric.limit);
+      end else if (device.mode == DEV_BYPASS && device.t_grant >= 0) begin
+        break;
+      end
+      if (device.mode == DEV_CONVERT && (rx_crd_valid & ~(5'b1 << cls)) != 0) begin
+        bench_fail($sformatf("class %0d: rx_crd_valid %b while the class arrives, a bypass grant with %0d messages not delivered",
+                             cls, rx_crd_valid, board.pending()));
+        break;
+      end
+      if (cycle - start > 6000) begin
+        bench_fail($sformatf("class %0d: no bypass grant %0d cycles after the request (%0d messages waiting)",
+                             cls, cycle - start, board.waiting(cls)));
+        break;
+      end
+    end
+    drain_open = 0;
+
+    if (board.pending() != 0) begin
+      bench_fail($sformatf("class %0d: bypass grant with %0d messages not delivered", cls, board.pending()));
+    end
+    if (fabric.messages[cls] - prior != total) begin
+      bench_fail($sformatf("class %0d: %0d of %0d messages delivered before the bypass grant", cls,
+                           fabric.messages[cls] - prior, total));
+    end
+    fabric.bypass = 1;
+    wait_grant(400);
+    wait_status(ST_MODE, 1, 400, "bypass entry after an arrival");
+
+    profile(4, 1, 2, 4, 1, 16, 30, 24);
+    pacing(0, 2, 0, 0);
+    budget(2);
+    drain(4000, 1, "bypass after an arrival");
+    to_convert(0);
+  endtask
+
+  // Each drained class runs the seven release times of the modes run. A
+  // header class then runs three more with its credits split, a limit of
+  // 10 and the fill timer at 32, and a data class four arrivals.
+  task automatic every_drain(input logic [4:0] mask);
+    int classes [5]  = '{S2M_NDR, D2H_RSP, D2H_REQ, S2M_DRS, D2H_DATA};
+    int releases [7] = '{8, 9, 10, 11, 12, 13, 14};
+    int leads [4]    = '{4, 12, 20, 28};
+    int limits [CLASSES];
+    foreach (classes[i]) begin
+      if (!mask[classes[i]]) begin
+        continue;
+      end
+      for (int c = 0; c < CLASSES; c++) begin
+        limits[c] = (c == classes[i]) ? 8 : 32;
+      end
+      set_limits(limits);
+      foreach (releases[k]) begin
+        drain_change(classes[i], releases[k]);
+      end
+
+      if (has_line(classes[i])) begin
+        foreach (leads[k]) begin
+          arrival_change(classes[i], leads[k]);
+        end
+      end else begin
+        limits[classes[i]] = 10;
+        set_limits(limits);
+        apb_write(REG_FILL_TIMER, 32'd32);
+        drain_split = 1;
+        for (int k = 0; k < 7; k += 3) begin
+          drain_change(classes[i], releases[k]);
+        end
+        drain_split = 0;
+        apb_write(REG_FILL_TIMER, 32'd0);
+      end
+    end
+    drain_trial = -1;
+    set_limit_all(32);
+  endtask
+
+  // ==========================================================================
+  // Run drains
+  // ==========================================================================
+
+  // +drain_classes=MASK (hex, bit c for class c) limits the drained classes
+  task automatic test_drains();
+    logic [4:0] mask = 5'h1F;
+    void'($value$plusargs("drain_classes=%h", mask));
+    power.lag_up   = 60;
+    power.lag_down = 90;
+    bring_up(0, 512, 4);
+    short_traffic("convert before the drains");
+    every_drain(mask);
+    short_traffic("convert after the drains");
+    check_credit_registers("drains");
+  endtask
+
+  // ==========================================================================
   // Run modes
   // ==========================================================================
 
@@ -2559,6 +2705,7 @@
       "bypass":        test_bypass();
       "bypass_errors": test_bypass_errors();
       "modes":         test_modes();
+      "drains":        test_drains();
       "resets":        test_resets();
       "registers":     test_registers();
       "bist":          test_bist();
