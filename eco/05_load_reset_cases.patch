# ==========================================================================
# 05_load_reset_cases.patch : testbench cases of CRD_LOAD in use and APB resets
# ==========================================================================

--- a/model/fcvt_model.sv
+++ b/model/fcvt_model.sv
@@ -1574,6 +1574,17 @@
       end
     endfunction
 
+    // A new limit with credits in use, which stay counted
+    function void move_limit(int cls, int value);
+      credits[cls] += value - limit[cls];
+      limit[cls]    = value;
+      if (credits[cls] < 0) begin
+        bench_fail($sformatf("class %0d limit lowered to %0d, below the %0d credits in use", cls, value,
+                             value - credits[cls]));
+        credits[cls] = 0;
+      end
+    endfunction
+
     function bit returns_done();
       for (int c = 0; c < CLASSES; c++) begin
         if (returns_waiting(c) != 0 || credits[c] != limit[c]) begin
@@ -2150,6 +2161,7 @@
     longint t_fall;
     int     rises;
     int     falls;
+    longint rise_at;
 
     function new();
       lag_up    = 40;
@@ -2162,8 +2174,11 @@
       t_fall    = -1000;
       rises     = 0;
       falls     = 0;
+      rise_at   = -1;
     endfunction
 
+    // pd_pgood rises after lag_up cycles of pd_req, or at cycle rise_at
+    // when a test sets it
     function void step(longint cycle, logic pd_req);
       bit req;
       if (!judge) begin
@@ -2182,7 +2197,7 @@
       end else begin
         since++;
       end
-      if (req && !pgood && !need_fall && since >= lag_up) begin
+      if (req && !pgood && !need_fall && (rise_at >= 0 ? cycle >= rise_at : since >= lag_up)) begin
         pgood  = 1;
         t_rise = cycle;
         rises++;
--- a/tb/fcvt_tb.sv
+++ b/tb/fcvt_tb.sv
@@ -154,9 +154,6 @@
   int             retry_base   = 0;
   int             rst_low      = 0;
   int             prst_low     = 0;
-  int             rst_low_p    = 0;
-  int             rst_high_p   = 100;
-  bit             rst_seen_p   = 0;
   bit             pd_req_hold  = 0;
   logic           pd_req_value = 1'b0;
 
@@ -290,25 +287,59 @@
       end else begin
         prst_low = 0;
       end
-      if (rst_n === 1'b0) begin
-        rst_low_p++;
-        rst_high_p = 0;
-        rst_seen_p = 1;
-      end else begin
-        rst_low_p = 0;
-        rst_high_p++;
+      if (judge && apb_pready === 1'b1 && prst_low >= 2) begin
+        bench_fail("apb_pready high while prst_n is asserted");
       end
-      if (judge && apb_pready === 1'b1) begin
-        if (prst_low >= 2) begin
-          bench_fail("apb_pready high while prst_n is asserted");
-        end
-        if (rst_low_p >= 2 || (rst_seen_p && rst_high_p >= 1 && rst_high_p <= 2)) begin
-          bench_fail("apb_pready high during rst_n or in the two pclk edges after it");
-        end
+    end
+  end
+
+  // The clk side is in reset from the fall of rst_n to the second clk edge
+  // after its rise, when the reset synchronizer lets go. apb_pready may
+  // still be set at the first two pclk edges after rst_n falls, or at the
+  // third when rst_n falls within a setup time of the first, and never
+  // later while the clk side is in reset.
+  localparam real SETUP_NS = 0.03;
+
+  bit      clk_in_reset  = 0;
+  int      rise_edges    = 0;
+  int      fall_edge     = 100;
+  int      ready_edges   = 2;
+  bit      edge_in_reset = 0;
+  realtime t_rst_fall    = 0;
+
+  always @(negedge rst_n) begin
+    clk_in_reset = 1;
+    rise_edges   = 0;
+    fall_edge    = 0;
+    t_rst_fall   = $realtime;
+  end
+
+  always @(posedge clk) begin
+    if (clk_in_reset && rst_n === 1'b1) begin
+      rise_edges++;
+      if (rise_edges == 2) begin
+        clk_in_reset = 0;
       end
     end
   end
 
+  always @(posedge pclk) begin
+    if (fall_edge < 100) begin
+      fall_edge++;
+    end
+    if (fall_edge == 1) begin
+      ready_edges = ($realtime - t_rst_fall < SETUP_NS) ? 3 : 2;
+    end
+    edge_in_reset = clk_in_reset;
+  end
+
+  always @(negedge pclk) begin
+    if (judge && apb_pready === 1'b1 && edge_in_reset && fall_edge > ready_edges) begin
+      bench_fail($sformatf("apb_pready set at pclk edge %0d after rst_n fell, with the clk side in reset",
+                           fall_edge));
+    end
+  end
+
   // ==========================================================================
   // APB
   // ==========================================================================
@@ -1188,6 +1219,355 @@
     drain(8000, 1, $sformatf("data class %0d stall", stalled));
   endtask
 
+  // time of the last clk edge
+  realtime t_clk_edge = 0;
+
+  always @(posedge clk) begin
+    t_clk_edge = $realtime;
+  end
+
+  // CRD_LOAD with every credit back, while one S2M NDR message arrives.
+  // The write is issued at the pclk edge after the one that plans it, and
+  // its setup phase starts at the edge after that. Offsets are counted in
+  // clk edges from that setup edge, the first edge after it being 1. The
+  // device is told to send between two edges, sends its first beat at the
+  // next and the block takes it at the one after, so the message starts
+  // two edges before the target.
+  //
+  // The clk edges up to the setup edge are counted from the last clk edge
+  // seen. $realtime is only stored, never cast, because Verilator reads it
+  // in whole nanoseconds inside an integer cast. The plan leads by two
+  // pclk cycles, since with one the earliest offset can need a clk edge
+  // that has already passed.
+  task automatic load_with_message(input int target, output int beat_offset, output int end_offset);
+    realtime t_plan;
+    realtime t_setup;
+    realtime t_beat;
+    int      edges;
+    int      waited;
+    profile(1, 0, 0, 0, 0, 1, 100, 4);
+    pacing(0, 0, 0, 0);
+    @(posedge pclk);
+    t_plan = $realtime;
+    edges  = int'($floor((t_plan + 10.0 - t_clk_edge) / period_ns));
+    fork
+      begin
+        @(posedge pclk);
+        write_ctrl(32'(1) << CTRL_CRD_LOAD);
+      end
+      begin
+        wait (apb_psel === 1'b1);
+        @(posedge pclk);
+        t_setup = $realtime;
+      end
+      begin
+        repeat (target - 2 + edges) @(posedge clk);
+        @(negedge clk);
+        device.remaining[S2M_NDR] = 1;
+        device.sending = 1;
+        waited = 0;
+        do begin
+          @(posedge clk);
+          waited++;
+        end while (!(rx_valid && rx_sof) && waited < 200);
+        t_beat = $realtime;
+      end
+    join
+    beat_offset = int'($ceil((t_beat - t_setup) / period_ns));
+    end_offset  = int'($ceil((apb_done_time - t_setup) / period_ns));
+    drain(4000, 1, $sformatf("CRD_LOAD with a message at cycle %0d of the write", beat_offset));
+    check_credit_registers($sformatf("CRD_LOAD with a message at cycle %0d of the write, which ended at cycle %0d",
+                                     beat_offset, end_offset));
+  endtask
+
+  // The first beat at each clk edge from before the setup edge of the
+  // write to past its end. A clk edge at the very time of a pclk edge can
+  // put the message one edge off its aim, either way. A missed edge is
+  // tried again with the aim moved one edge against the miss, then one
+  // edge the other way, then on the edge itself.
+  task automatic load_sweep();
+    int beat_offset;
+    int end_offset = 0;
+    int trials     = 0;
+    int repeats    = 0;
+    int moves [4]  = '{0, 1, -1, 0};
+    bit hit [int];
+    for (int k = -3; k <= end_offset + 12; k++) begin
+      int toward = 0;
+      for (int tries = 0; tries < 4 && !hit.exists(k); tries++) begin
+        load_with_message(k + toward * moves[tries], beat_offset, end_offset);
+        hit[beat_offset] = 1;
+        trials++;
+        repeats += tries > 0;
+        if (beat_offset != k) begin
+          if (toward == 0) begin
+            toward = beat_offset < k ? 1 : -1;
+          end
+        end
+      end
+      if (!hit.exists(k)) begin
+        bench_fail($sformatf("CRD_LOAD sweep: no message at cycle %0d of the write", k));
+      end
+    end
+    $display("credits: CRD_LOAD in %0d writes (%0d repeats), a message at each cycle from -3 to %0d, the writes ending at cycle %0d",
+             trials, repeats, end_offset + 12, end_offset);
+  endtask
+
+  // New limits loaded while messages are in use. The fabric holds the
+  // returns of those classes, and its buffer count follows each limit: a
+  // raise is made before the write, so that it is in force before the load
+  // can be, and a lowering once the write has ended, after the load.
+  task automatic load_in_use(input int in_use [CLASSES], input int limits [CLASSES], input string what);
+    int          errors_before = error_count;
+    int          prior [CLASSES];
+    logic [31:0] value;
+    longint      start;
+    profile(0, 0, 0, 0, 0, 4, 50, 16);
+    pacing(0, 2, 0, 0);
+    for (int c = 0; c < CLASSES; c++) begin
+      prior[c]            = fabric.messages[c];
+      device.weight[c]    = in_use[c] != 0;
+      device.remaining[c] = in_use[c];
+      fabric.hold[c]      = in_use[c] != 0;
+    end
+    device.sending = 1;
+    drain_holding(6000, {what, ", messages in use"});
+    for (int c = 0; c < CLASSES; c++) begin
+      if (fabric.messages[c] - prior[c] != in_use[c]) begin
+        bench_fail($sformatf("%s: class %0d delivered %0d messages, %0d expected", what, c,
+                             fabric.messages[c] - prior[c], in_use[c]));
+      end
+      expect_reg(REG_CRD_COUNT + 12'(4*c), 32'(fabric.limit[c] - in_use[c]), {what, ", counter before the load"});
+    end
+
+    // new limits and the load
+    for (int c = 0; c < CLASSES; c++) begin
+      apb_write(REG_CRD_LIMIT + 12'(4*c), 32'(limits[c]));
+      if (limits[c] > fabric.limit[c]) begin
+        fabric.move_limit(c, limits[c]);
+      end
+    end
+    write_ctrl(32'(1) << CTRL_CRD_LOAD);
+    for (int c = 0; c < CLASSES; c++) begin
+      if (limits[c] < fabric.limit[c]) begin
+        fabric.move_limit(c, limits[c]);
+      end
+    end
+    for (int c = 0; c < CLASSES; c++) begin
+      expect_reg(REG_CRD_COUNT + 12'(4*c), 32'(limits[c] - in_use[c]), {what, ", counter after the load"});
+    end
+    read_status(value);
+    if (value[ST_AT_LIMIT]) begin
+      bench_fail($sformatf("%s: STATUS.CRD_AT_LIMIT high after the load with credits in use", what));
+    end
+
+    // the rest of each limit is spent, and no more
+    for (int c = 0; c < CLASSES; c++) begin
+      if (in_use[c] != 0) begin
+        device.remaining[c] = limits[c] - in_use[c] + 3;
+      end
+    end
+    device.sending = 1;
+    start = cycle;
+    while (!device.idle() && cycle - start < 6000) begin
+      @(posedge clk);
+    end
+    if (!device.idle()) begin
+      bench_fail($sformatf("%s: the device still had messages to send after 6000 cycles", what));
+    end
+    cycles(150);
+    for (int c = 0; c < CLASSES; c++) begin
+      if (in_use[c] != 0 && fabric.messages[c] - prior[c] != limits[c]) begin
+        bench_fail($sformatf("%s: class %0d sent %0d messages on a limit of %0d with the returns held", what, c,
+                             fabric.messages[c] - prior[c], limits[c]));
+      end
+      if (in_use[c] != 0) begin
+        expect_reg(REG_CRD_COUNT + 12'(4*c), 32'd0, {what, ", counter with the limit spent"});
+      end
+    end
+
+    // every return
+    for (int c = 0; c < CLASSES; c++) begin
+      fabric.trickle[c] = rng.range(1, 5);
+      fabric.hold[c]    = 0;
+    end
+    drain(8000, 1, what);
+    for (int c = 0; c < CLASSES; c++) begin
+      fabric.trickle[c] = 0;
+      if (in_use[c] != 0 && fabric.messages[c] - prior[c] != limits[c] + 3) begin
+        bench_fail($sformatf("%s: class %0d delivered %0d of %0d messages", what, c,
+                             fabric.messages[c] - prior[c], limits[c] + 3));
+      end
+    end
+    check_credit_registers(what);
+    if (error_count == errors_before) begin
+      $display("credits: %s, each limit spent and every counter back at its limit", what);
+    end
+    set_limit_all(32);
+  endtask
+
+  // CRD_LOAD during a power-up in convert mode, placed so that the load
+  // reaches the block in a chosen cycle of sw_rst. Cycle 0 is the first
+  // switched clock edge with sw_rst held, PGOOD_TO_RESET edges after the
+  // clk edge that raises pd_pgood (its synchronizer and the sequencer's
+  // state register). The load is sampled ACCESS_TO_LOAD edges after the
+  // first clk edge that follows the pclk edge starting the access phase
+  // (the request synchronizer and the CTRL register). The bench holds
+  // pd_pgood low, plans the write some pclk cycles ahead and raises
+  // pd_pgood in the cycle that puts the load where it is wanted.
+  localparam int PGOOD_TO_RESET = 4;
+  localparam int ACCESS_TO_LOAD = 3;
+
+  // The load is placed by the rise of pd_pgood as seen, and the plan is
+  // corrected by the delay from the model's power-good seen at the last
+  // power-up. Verilator moves the read of power.pgood in the clk process
+  // ahead of the call of power.step, so there pd_pgood rises one clk edge
+  // after the cycle that the model records.
+  longint pgood_edge  = -1;
+  int     pgood_delay = 0;
+
+  always @(posedge pd_pgood) begin
+    pgood_edge = cycle;
+  end
+
+  task automatic load_in_power_up(input int target, input int limit, output int landed);
+    int      limits [CLASSES];
+    int      lead;
+    int      edges;
+    longint  start;
+    longint  first_edge;
+    realtime t_now;
+    realtime t_access;
+    string   what;
+
+    // domain off after a reset of clk, and a new limit for class 0
+    pulse_rst(4);
+    wait_state(PS_OFF, 600, "power-up with CRD_LOAD in sw_rst");
+    for (int c = 0; c < CLASSES; c++) begin
+      limits[c] = 32;
+    end
+    limits[0] = limit;
+    apb_write(REG_CRD_LIMIT, 32'(limit));
+    fabric.set_limits(limits);
+
+    // pd_req up with pd_pgood held low
+    power.rise_at = longint'(1) << 60;
+    pgood_edge    = -1;
+    device.start_convert(0);
+    set_power(1);
+    start = cycle;
+    while (pd_req !== 1'b1 && cycle - start < 200) begin
+      @(posedge clk);
+    end
+    if (pd_req !== 1'b1) begin
+      bench_fail("power-up with CRD_LOAD in sw_rst: pd_req low 200 cycles after POWER_REQ");
+    end
+
+    // The write goes out just after a pclk edge lead cycles ahead, and its
+    // access phase starts two pclk edges later. A plan with a clk edge
+    // within 20 ps of that edge is moved by a pclk cycle.
+    @(posedge pclk);
+    #0.01;
+    t_now = $realtime - 0.01;
+    lead  = 4;
+    forever begin
+      t_access = t_now + 5.0 * (lead + 2);
+      edges    = int'($floor((t_access - t_clk_edge) / period_ns)) + 1;
+      if (t_clk_edge + edges * period_ns - t_access > 0.02 &&
+          t_access - (t_clk_edge + (edges - 1) * period_ns) > 0.02) begin
+        break;
+      end
+      lead++;
+    end
+    first_edge    = cycle + edges;
+    power.rise_at = first_edge + ACCESS_TO_LOAD - PGOOD_TO_RESET - target - pgood_delay;
+    repeat (lead) @(posedge pclk);
+    #0.1;
+    write_ctrl(32'(1) << CTRL_CRD_LOAD);
+    wait_status(ST_POWER_ON, 1, 4000, "power-up with CRD_LOAD in sw_rst");
+    if (pgood_edge < 0) begin
+      bench_fail("power-up with CRD_LOAD in sw_rst: no rise of pd_pgood seen");
+    end
+    landed      = int'(first_edge + ACCESS_TO_LOAD - pgood_edge - PGOOD_TO_RESET);
+    pgood_delay = int'(pgood_edge - power.t_rise);
+    power.rise_at = -1;
+    wait_grant(400);
+
+    // class 0 traffic with the fabric's returns held: exactly the limit
+    // goes out, and the rest once the returns come
+    what = $sformatf("CRD_LOAD at cycle %0d of sw_rst in a power-up, CRD_LIMIT0 %0d", landed, limit);
+    profile(1, 0, 0, 0, 0, 1, 100, 4);
+    pacing(0, 2, 0, 0);
+    for (int c = 0; c < CLASSES; c++) begin
+      device.remaining[c] = 0;
+    end
+    device.remaining[S2M_NDR] = limit + 3;
+    fabric.hold[S2M_NDR]      = 1;
+    device.sending            = 1;
+    start = cycle;
+    while (!device.idle() && cycle - start < 3000) begin
+      @(posedge clk);
+    end
+    cycles(150);
+    if (fabric.messages[S2M_NDR] != limit) begin
+      bench_fail($sformatf("%s: class 0 sent %0d messages on a limit of %0d with the returns held", what,
+                           fabric.messages[S2M_NDR], limit));
+    end
+    expect_reg(REG_CRD_COUNT, 32'd0, {what, ", counter with the limit spent"});
+    fabric.hold[S2M_NDR] = 0;
+    drain(6000, 1, what);
+    if (fabric.messages[S2M_NDR] != limit + 3) begin
+      bench_fail($sformatf("%s: class 0 delivered %0d of %0d messages", what, fabric.messages[S2M_NDR], limit + 3));
+    end
+    check_credit_registers(what);
+  endtask
+
+  // The load at each cycle from 4 before sw_rst to 4 after it, with
+  // CRD_LIMIT0 lowered to 20 at odd cycles and raised to 44 at even ones
+  task automatic load_reset_sweep();
+    int landed;
+    int trials = 0;
+    bit hit [int];
+    for (int k = -4; k < 20; k++) begin
+      for (int tries = 0; tries < 3 && !hit.exists(k); tries++) begin
+        load_in_power_up(k, k % 2 != 0 ? 20 : 44, landed);
+        hit[landed] = 1;
+        trials++;
+      end
+      if (!hit.exists(k)) begin
+        bench_fail($sformatf("CRD_LOAD in sw_rst: no load at cycle %0d of sw_rst", k));
+      end
+    end
+    $display("credits: CRD_LOAD in %0d power-ups, a load at each cycle from -4 to 19 of sw_rst (0 to 15 within it)",
+             trials);
+  endtask
+
+  // CRD_LOAD in bypass mode leaves every counter of record as it is
+  task automatic load_in_bypass();
+    int limits [CLASSES] = '{20, 24, 28, 36, 40};
+    set_limit_all(32);
+    to_bypass(0);
+    for (int c = 0; c < CLASSES; c++) begin
+      apb_write(REG_CRD_LIMIT + 12'(4*c), 32'(limits[c]));
+    end
+    write_ctrl(32'(1) << CTRL_CRD_LOAD);
+    cycles(20);
+    for (int c = 0; c < CLASSES; c++) begin
+      expect_reg(REG_CRD_COUNT + 12'(4*c), 32'(fabric.limit[c]), "CRD_LOAD in bypass mode, counter of record");
+    end
+
+    // the limits back, and traffic in both modes
+    for (int c = 0; c < CLASSES; c++) begin
+      apb_write(REG_CRD_LIMIT + 12'(4*c), 32'(fabric.limit[c]));
+    end
+    short_traffic("bypass traffic after CRD_LOAD in bypass mode");
+    check_credit_registers("bypass traffic after CRD_LOAD in bypass mode");
+    to_convert(0);
+    short_traffic("convert traffic after CRD_LOAD in bypass mode");
+    check_credit_registers("convert traffic after CRD_LOAD in bypass mode");
+    $display("credits: CRD_LOAD in bypass mode with every limit changed left the counters of record as they were");
+  endtask
+
   task automatic test_credits();
     int classes [3] = '{S2M_NDR, D2H_REQ, D2H_RSP};
     int extras [3]  = '{1, 2, 12};
@@ -1201,6 +1581,13 @@
     end
     set_limit_all(32);
 
+    // CRD_LOAD while a message arrives, and new limits with credits in use
+    load_sweep();
+    load_in_use('{12, 0, 0, 0, 0}, '{48, 32, 32, 32, 32}, "S2M NDR limit raised with 12 in use");
+    load_in_use('{0, 0, 12, 0, 0}, '{32, 32, 16, 32, 32}, "D2H Req limit lowered with 12 in use");
+    load_in_use('{0, 0, 0, 12, 0}, '{32, 32, 32, 12, 32}, "D2H Rsp limit lowered to the 12 in use");
+    load_in_use('{10, 6, 10, 10, 6}, '{40, 32, 10, 20, 8}, "every class in use, four limits changed");
+
     // one data class stalled while the other spends its credits
     data_stall(D2H_DATA);
     data_stall(S2M_DRS);
@@ -1211,6 +1598,10 @@
     end
     check_credit_registers("credits");
     check_error_counters("credits");
+
+    // CRD_LOAD in each cycle of sw_rst during a power-up, and in bypass mode
+    load_reset_sweep();
+    load_in_bypass();
   endtask
 
   // ==========================================================================
@@ -2363,6 +2754,103 @@
     end
   endtask
 
+  // Two writes back to back: the setup phase of the second follows the
+  // edge that ends the first. This master sees apb_pready and apb_pslverr
+  // through 1.5 ns of path, inside the 2.0 ns output budget of APB.
+  realtime pair_end [2];
+  logic    pready_late  = 1'b0;
+  logic    pslverr_late = 1'b0;
+
+  always @(apb_pready) pready_late <= #1.5 apb_pready;
+  always @(apb_pslverr) pslverr_late <= #1.5 apb_pslverr;
+
+  task automatic apb_pair(input logic [11:0] addr0, input logic [31:0] data0,
+                          input logic [11:0] addr1, input logic [31:0] data1);
+    int waited;
+    @(negedge pclk);
+    for (int i = 0; i < 2; i++) begin
+      apb_psel    = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite  = 1'b1;
+      apb_paddr   = i == 0 ? addr0 : addr1;
+      apb_pwdata  = i == 0 ? data0 : data1;
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      waited      = 0;
+      do begin
+        @(posedge pclk);
+        waited++;
+      end while (pready_late !== 1'b1 && waited <= apb_limit);
+      pair_end[i] = $realtime;
+      if (pready_late !== 1'b1) begin
+        bench_fail($sformatf("APB write to %h not completed after %0d pclk cycles", apb_paddr, apb_limit));
+      end else if (pslverr_late) begin
+        bench_fail($sformatf("APB write to %h ended with apb_pslverr", apb_paddr));
+      end
+      @(negedge pclk);
+    end
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  // A write that ended before rst_n fell was undone by the reset, and one
+  // that ended after it took effect. Within a setup time of the edge that
+  // ended it, either may be read.
+  task automatic judge_write(input realtime t_end, input logic [11:0] addr, input logic [31:0] data,
+                             input logic [31:0] reset_value, input string what);
+    logic [31:0] value;
+    apb_read(addr, value);
+    if (t_end > t_rst_assert - SETUP_NS && t_end < t_rst_assert + SETUP_NS) begin
+      if (value !== data && value !== reset_value) begin
+        bench_fail($sformatf("%s: register %h reads %h at rst_n within a setup time of the write's end",
+                             what, addr, value));
+      end
+    end else if (t_end < t_rst_assert && value !== reset_value) begin
+      bench_fail($sformatf("%s: write ended %0.2f ns before rst_n fell, register %h reads %h, %h expected",
+                           what, t_rst_assert - t_end, addr, value, reset_value));
+    end else if (t_end > t_rst_assert && value !== data) begin
+      bench_fail($sformatf("%s: write ended %0.2f ns after rst_n fell, register %h reads %h, %h expected",
+                           what, t_end - t_rst_assert, addr, value, data));
+    end
+  endtask
+
+  // rst_n of the given length in each clk cycle of two writes back to
+  // back, until it has fallen after both ended three times
+  task automatic reset_pairs(input int length);
+    int in_ready [2] = '{0, 0};
+    int past_end     = 0;
+    for (int offset = 0; offset < 120 && past_end < 3; offset++) begin
+      logic [31:0] fill  = 32'h40 + 32'(offset % 64);
+      logic [31:0] limit = 32'h80 + 32'(offset % 64);
+      fork
+        apb_pair(REG_FILL_TIMER, fill, REG_CRD_LIMIT + 12'h4, limit);
+        begin
+          @(posedge pclk);
+          repeat (offset) @(posedge clk);
+          pulse_rst(length);
+        end
+      join
+      for (int i = 0; i < 2; i++) begin
+        if (t_rst_assert > pair_end[i] - 5.0 && t_rst_assert < pair_end[i]) begin
+          in_ready[i]++;
+        end
+      end
+      if (t_rst_assert > pair_end[1]) begin
+        past_end++;
+      end
+      judge_write(pair_end[0], REG_FILL_TIMER, fill, 32'h0,
+                  $sformatf("first of two writes, rst_n for %0d cycles at offset %0d", length, offset));
+      judge_write(pair_end[1], REG_CRD_LIMIT + 12'h4, limit, 32'h20,
+                  $sformatf("second of two writes, rst_n for %0d cycles at offset %0d", length, offset));
+    end
+    $display("resets: rst_n for %0d cycles with apb_pready high in %0d trials of the first write and %0d of the second",
+             length, in_ready[0], in_ready[1]);
+    if (in_ready[0] == 0 || in_ready[1] == 0 || past_end < 3) begin
+      bench_fail($sformatf("two writes, rst_n for %0d cycles: a cycle with apb_pready high or the end missed", length));
+    end
+    apb_write(REG_CRD_LIMIT + 12'h4, 32'h20);
+  endtask
+
   task automatic test_resets();
     logic [31:0] value;
     logic [31:0] prior;
@@ -2448,6 +2936,11 @@
       expect_reg(REG_FILL_TIMER, 32'h5A, "write after rst_n in an APB transfer");
     end
 
+    // rst_n in each clk cycle of two writes back to back, at its minimum
+    // length and for about eight pclk cycles
+    reset_pairs(4);
+    reset_pairs(48);
+
     // prst_n in each pclk cycle of an APB write
     for (int offset = 0; offset < 8; offset++) begin
       logic [31:0] data = 32'h80 + 32'(offset);
