// ==========================================================================
// gl_tb.sv : gate-level testbench of the final netlist
// ==========================================================================

`timescale 1ns/1ps

module gl_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk             = 1'b0;
  logic         pclk            = 1'b0;
  logic         rst_n           = 1'b1;
  logic         prst_n          = 1'b1;
  logic         rx_valid        = 1'b0;
  logic         rx_sof          = 1'b0;
  logic [271:0] rx_data         = '0;
  wire          rx_ack_valid;
  wire  [9:0]   rx_ack_seq;
  wire          rx_retry_valid;
  wire  [9:0]   rx_retry_seq;
  wire  [4:0]   rx_crd_valid;
  wire  [19:0]  rx_crd_count;
  wire          tx_valid;
  wire          tx_sof;
  wire  [255:0] tx_data;
  logic         tx_ready        = 1'b1;
  logic         tx_ack_valid    = 1'b0;
  logic [9:0]   tx_ack_seq      = '0;
  logic         tx_replay_valid = 1'b0;
  logic [9:0]   tx_replay_seq   = '0;
  logic [4:0]   crd_valid       = '0;
  logic [19:0]  crd_count       = '0;
  logic         apb_psel        = 1'b0;
  logic         apb_penable     = 1'b0;
  logic         apb_pwrite      = 1'b0;
  logic [11:0]  apb_paddr       = '0;
  logic [31:0]  apb_pwdata      = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          pd_req;
  logic         pd_pgood        = 1'b0;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [7:0]   scan_in         = '0;
  wire  [7:0]   scan_out;

  fcvt dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .prst_n          (prst_n),
    .rx_valid        (rx_valid),
    .rx_sof          (rx_sof),
    .rx_data         (rx_data),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_seq      (rx_ack_seq),
    .rx_retry_valid  (rx_retry_valid),
    .rx_retry_seq    (rx_retry_seq),
    .rx_crd_valid    (rx_crd_valid),
    .rx_crd_count    (rx_crd_count),
    .tx_valid        (tx_valid),
    .tx_sof          (tx_sof),
    .tx_data         (tx_data),
    .tx_ready        (tx_ready),
    .tx_ack_valid    (tx_ack_valid),
    .tx_ack_seq      (tx_ack_seq),
    .tx_replay_valid (tx_replay_valid),
    .tx_replay_seq   (tx_replay_seq),
    .crd_valid       (crd_valid),
    .crd_count       (crd_count),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pd_req          (pd_req),
    .pd_pgood        (pd_pgood),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Generated per check: forces, probe vectors and chain figures
  gl_probe probe ();

  // ==========================================================================
  // Clocks and power controller
  // ==========================================================================

  int  clk_ps     = 888;
  int  pclk_ps    = 5000;
  int  pclk_shift = 1370;
  int  errors     = 0;
  int  clk_cycles = 0;
  bit  supply_on  = 1'b0;

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("pclk_ps=%d", pclk_ps));
    forever begin
      #(clk_ps / 2000.0) clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("pclk_shift=%d", pclk_shift));
    #(pclk_shift / 1000.0);
    forever begin
      #(pclk_ps / 2000.0) pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    clk_cycles++;
  end

  // pd_pgood follows pd_req 30 cycles later. The supply goes and comes
  // back as soon as pd_req changes, ahead of power-good.
  int lag = 0;
  always @(posedge clk) begin
    if (pd_req === 1'b0 && supply_on) begin
      supply_on = 1'b0;
      probe.supply_off();
    end
    if (pd_req === 1'b1 && !supply_on) begin
      supply_on = 1'b1;
      probe.supply_on();
    end
    lag = (pd_req === pd_pgood || $isunknown(pd_req)) ? 0 : lag + 1;
    if (lag >= 30) begin
      pd_pgood <= #0.3 pd_req;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) begin
      $display("GL FAIL: %s (clk cycle %0d, %0t)", what, clk_cycles, $realtime);
    end
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waited = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h had no pready in 200 pclk cycles", addr));
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to %h ended with pslverr %b", addr, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Polls STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] status);
    int polls = 0;
    do begin
      apb(1'b0, 12'h004, '0, status);
      polls++;
    end while ((status & mask) !== value && polls < limit);
    if ((status & mask) !== value) begin
      fail($sformatf("%s: STATUS %h after %0d polls", what, status, polls));
    end
  endtask

  task automatic reset_both(input int cycles);
    rst_n  = 1'b0;
    prst_n = 1'b0;
    clocks(cycles);
    repeat (cycles) @(posedge pclk);
    #0.2;
    rst_n  = 1'b1;
    prst_n = 1'b1;
    clocks(10);
  endtask

  task automatic power_up();
    logic [31:0] status;
    apb(1'b1, 12'h000, 32'h2, status);
    wait_status(32'h0000_0003, 32'h0000_0002, 400, "power-up in convert mode", status);
    $display("GL: switched domain on in convert mode at clk cycle %0d (STATUS %h)", clk_cycles, status);
  endtask

  // ==========================================================================
  // Outputs
  // ==========================================================================

  wire [347:0] outputs = {rx_ack_valid, rx_ack_seq, rx_retry_valid, rx_retry_seq, rx_crd_valid,
                          rx_crd_count, tx_valid, tx_sof, tx_data, apb_prdata, apb_pready,
                          apb_pslverr, pd_req, scan_out};

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(rx_ack_valid))   names = {names, " rx_ack_valid"};
    if ($isunknown(rx_ack_seq))     names = {names, " rx_ack_seq"};
    if ($isunknown(rx_retry_valid)) names = {names, " rx_retry_valid"};
    if ($isunknown(rx_retry_seq))   names = {names, " rx_retry_seq"};
    if ($isunknown(rx_crd_valid))   names = {names, " rx_crd_valid"};
    if ($isunknown(rx_crd_count))   names = {names, " rx_crd_count"};
    if ($isunknown(tx_valid))       names = {names, " tx_valid"};
    if ($isunknown(tx_sof))         names = {names, " tx_sof"};
    if ($isunknown(tx_data))        names = {names, " tx_data"};
    if ($isunknown(apb_prdata))     names = {names, " apb_prdata"};
    if ($isunknown(apb_pready))     names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr))    names = {names, " apb_pslverr"};
    if ($isunknown(pd_req))         names = {names, " pd_req"};
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(scan_out[i])) names = {names, $sformatf(" scan_out[%0d]", i)};
    end
    return names;
  endfunction

  // Control outputs of the interface (valid, ready, credit, ack, retry,
  // error and supply request), by the clock that they leave on
  function automatic string unknown_clk_control();
    string names = "";
    if ($isunknown(rx_ack_valid))   names = {names, " rx_ack_valid"};
    if ($isunknown(rx_retry_valid)) names = {names, " rx_retry_valid"};
    for (int c = 0; c < 5; c++) begin
      if ($isunknown(rx_crd_valid[c]))        names = {names, $sformatf(" rx_crd_valid[%0d]", c)};
      if ($isunknown(rx_crd_count[4*c +: 4])) names = {names, $sformatf(" rx_crd_count[%0d:%0d]", 4*c+3, 4*c)};
    end
    if ($isunknown(tx_valid))       names = {names, " tx_valid"};
    if ($isunknown(pd_req))         names = {names, " pd_req"};
    return names;
  endfunction

  function automatic string unknown_pclk_control();
    string names = "";
    if ($isunknown(apb_pready))     names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr))    names = {names, " apb_pslverr"};
    return names;
  endfunction

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  // Every chain takes a pseudo-random stream. The bit driven before edge c
  // must show at scan_out just before edge c + length, inverted when the
  // chain's parity is odd.
  task automatic scan_test();
    int          length [8];
    int          parity [8];
    int          longest = 0;
    int          extra   = 200;
    bit          sent    [8][$];
    int          seen    [8];
    int          wrong   [8];
    logic [31:0] lfsr    = 32'hACE1_2468;
    logic        iso_before;
    int          moved   = 0;
    int          shift_clk_ps  = 10000;
    int          shift_pclk_ps = 10000;

    for (int chain = 0; chain < 8; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_parity=%%d", chain), parity[chain])) begin
        fail($sformatf("no length or parity given for chain %0d", chain));
        return;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      seen[chain]  = 0;
      wrong[chain] = 0;
    end
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("shift_clk_ps=%d", shift_clk_ps));
    void'($value$plusargs("shift_pclk_ps=%d", shift_pclk_ps));

    // The switched chains shift only with the domain powered up and released
    // by the normal sequence, so shift mode starts from there, resets high.
    reset_both(8);
    power_up();
    clocks(20);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    clk_ps    = shift_clk_ps;
    pclk_ps   = shift_pclk_ps;
    clocks(4);
    $display("GL: shift from clk cycle %0d, clk %0d ps, pclk %0d ps", clk_cycles, clk_ps, pclk_ps);

    // the isolation and pd_req registers hold through shift (RC-3)
    iso_before = probe.iso_qn;
    if (pd_req !== 1'b1 || iso_before !== 1'b1) begin
      fail($sformatf("before shift pd_req is %b and the isolation register's QN %b, 1 and 1 expected",
                     pd_req, iso_before));
    end

    fork
      // Chains 0 to 6 on clk
      begin
        for (int cycle = 0; cycle < longest + extra; cycle++) begin
          @(negedge clk);
          if ((pd_req !== 1'b1 || probe.iso_qn !== iso_before) && moved++ < 3) begin
            fail($sformatf("pd_req (%b) or the isolation register's QN (%b) moved in shift %0d",
                           pd_req, probe.iso_qn, cycle));
          end
          for (int chain = 0; chain < 7; chain++) begin
            if (cycle >= length[chain] && cycle < length[chain] + extra) begin
              bit expected = sent[chain][cycle - length[chain]] ^ parity[chain][0];
              seen[chain]++;
              if (scan_out[chain] !== expected) begin
                wrong[chain]++;
                if (wrong[chain] <= 3) begin
                  fail($sformatf("chain %0d: scan_out %b at shift %0d, %b expected", chain,
                                 scan_out[chain], cycle, expected));
                end
              end
            end
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in[chain] = lfsr[0];
            sent[chain].push_back(lfsr[0]);
          end
        end
      end
      // Chain 7 on pclk
      begin
        for (int cycle = 0; cycle < length[7] + extra; cycle++) begin
          @(negedge pclk);
          if (cycle >= length[7]) begin
            bit expected = sent[7][cycle - length[7]] ^ parity[7][0];
            seen[7]++;
            if (scan_out[7] !== expected) begin
              wrong[7]++;
              if (wrong[7] <= 3) begin
                fail($sformatf("chain 7: scan_out %b at shift %0d, %b expected", scan_out[7],
                               cycle, expected));
              end
            end
          end
          scan_in[7] = $urandom_range(0, 1);
          sent[7].push_back(scan_in[7]);
        end
      end
    join

    for (int chain = 0; chain < 8; chain++) begin
      $display("GL: chain %0d, %0d flops, parity %0d: %0d of %0d bits as expected", chain,
               length[chain], parity[chain], seen[chain] - wrong[chain], seen[chain]);
      if (seen[chain] != extra) begin
        fail($sformatf("chain %0d: %0d bits compared, %0d expected", chain, seen[chain], extra));
      end
    end
  endtask

  // ==========================================================================
  // Isolation
  // ==========================================================================

  // Powered up in convert mode, changed to bypass and powered down, with
  // every switched net unknown once pd_req falls
  task automatic iso_test(input bit raise_test_mode, input int cycles);
    logic [31:0] status;
    string       names;
    int          x_cycles = 0;
    int          moved    = 0;

    reset_both(8);
    power_up();
    clocks(100);
    if (probe.any_unknown() || $isunknown(outputs)) begin
      fail($sformatf("already unknown before the power-down: %0d always-on flops or clamp outputs,%s",
                     probe.count_unknown(), unknown_outputs()));
    end

    apb(1'b1, 12'h000, 32'h3, status);
    wait_status(32'h0000_0001, 32'h0000_0001, 400, "change to bypass mode", status);
    apb(1'b1, 12'h000, 32'h1, status);
    wait_status(32'h0000_0F02, 32'h0000_0100, 400, "power-down to OFF", status);
    if (!probe.forced) begin
      fail("pd_req never fell, so the switched domain was never forced unknown");
    end
    $display("GL: switched domain off at clk cycle %0d (STATUS %h)", clk_cycles, status);

    if (raise_test_mode) begin
      @(negedge clk);
      test_mode = 1'b1;
      $display("GL: test_mode raised at clk cycle %0d", clk_cycles);
    end

    fork
      begin
        for (int cycle = 0; cycle < cycles; cycle++) begin
          @(negedge clk);
          if ((probe.iso_qn !== 1'b0 || pd_req !== 1'b0) && moved++ < 3) begin
            fail($sformatf("isolation register's QN %b and pd_req %b after power-down, 0 and 0 expected",
                           probe.iso_qn, pd_req));
          end
          if (probe.any_unknown() || $isunknown(outputs)) begin
            x_cycles++;
            if (x_cycles <= 5) begin
              names = unknown_outputs();
              fail($sformatf("unknown after power-down: %0d always-on flops or clamp outputs%s%s",
                             probe.count_unknown(), names == "" ? "" : ", outputs", names));
              probe.list_unknown(10);
            end
          end
        end
      end
      begin
        // register reads keep the APB path and STATUS in use
        for (int read = 0; read < 8; read++) begin
          apb(1'b0, 12'h004, '0, status);
          apb(1'b0, 12'h060, '0, status);
          clocks(cycles / 10);
        end
      end
    join
    $display("GL: %0d cycles after power-down, %0d with an unknown", cycles, x_cycles);
    if (!raise_test_mode) begin
      repower_test(cycles);
    end
  endtask

  // Powered up again from the unknown state, with BIST as a first use
  task automatic repower_test(input int cycles);
    logic [31:0] status;
    logic [31:0] result;
    string       names;
    int          x_cycles  = 0;
    int          x_flops   = 0;
    int          watched   = 0;
    int          unknown;
    bit          bist_seen = 1'b0;

    // the supply is back at pd_req's rise, with the switched clock still off
    apb(1'b1, 12'h000, 32'h3, status);
    wait (pd_req === 1'b1);
    clocks(2);
    unknown = probe.count_switched_unknown();
    $display("GL: %0d of %0d switched flops unknown as the supply returns", unknown, probe.SWITCHED_BITS);
    if (unknown * 2 < probe.SWITCHED_BITS) begin
      fail("fewer than half the switched flops are unknown, so the power-up does not start from an unknown state");
    end
    wait_status(32'h0000_0002, 32'h0000_0002, 400, "power-up after the power-down", status);
    apb(1'b1, 12'h000, 32'h2, status);
    wait_status(32'h0000_0003, 32'h0000_0002, 400, "change to convert mode", status);
    $display("GL: switched domain on again in convert mode at clk cycle %0d (STATUS %h)", clk_cycles, status);

    fork
      begin
        while (!bist_seen) begin
          @(negedge clk);
          watched++;
          names = {unknown_clk_control(), unknown_pclk_control()};
          if (names != "" && x_cycles++ < 5) begin
            fail($sformatf("unknown control output after the power-up:%s", names));
          end
          if (probe.any_unknown() || $isunknown(outputs)) begin
            x_flops++;
            if (x_flops <= 2) begin
              fail($sformatf("after the power-up %0d always-on flops or clamp outputs unknown, outputs%s",
                             probe.count_unknown(), unknown_outputs()));
              probe.list_unknown(10);
            end
          end
        end
      end
      begin
        clocks(cycles / 10);
        apb(1'b1, 12'h000, 32'h102, status);
        wait_status(32'h0000_0060, 32'h0000_0040, 2000, "BIST after the power-up", status);
        apb(1'b0, 12'h060, '0, result);
        $display("GL: BIST after the power-up: STATUS %h, BIST_RESULT %h", status, result);
        if (status[7] !== 1'b0 || result !== 32'h0) begin
          fail($sformatf("BIST after the power-up: STATUS %h, BIST_RESULT %h, no fail expected", status, result));
        end
        clocks(200);
        bist_seen = 1'b1;
      end
    join
    $display("GL: %0d cycles after the power-up, %0d with an unknown control output, %0d with another unknown",
             watched, x_cycles, x_flops);
  endtask

  // ==========================================================================
  // Reset from unknown
  // ==========================================================================

  bit in_reset      = 1'b0;
  int x_in_reset    = 0;
  int x_after_reset = 0;

  // Each side is watched from its second clock edge after its reset is
  // asserted, through the release, to the end of the run.
  task automatic watch_control(input bit pclk_side);
    string names;
    repeat (2) begin
      if (pclk_side) @(posedge pclk);
      else           @(posedge clk);
    end
    forever begin
      if (pclk_side) @(negedge pclk);
      else           @(negedge clk);
      names = pclk_side ? unknown_pclk_control() : unknown_clk_control();
      if (names != "") begin
        if (in_reset) x_in_reset++;
        else          x_after_reset++;
        if (x_in_reset + x_after_reset <= 5) begin
          fail($sformatf("unknown control output %s reset:%s", in_reset ? "during" : "after", names));
        end
      end
    end
  endtask

  // Data inputs stay unknown throughout, since no valid qualifies them.
  task automatic reset_test(input int cycles);
    string       names;
    logic [31:0] id;

    rx_data       = 'x;
    tx_ack_seq    = 'x;
    tx_replay_seq = 'x;
    crd_count     = 'x;
    apb_paddr     = 'x;
    apb_pwdata    = 'x;
    apb_pwrite    = 1'bx;

    // the run means nothing unless the start is unknown
    clocks(8);
    names = {unknown_clk_control(), unknown_pclk_control()};
    $display("GL: unknown control outputs before the reset:%s", names);
    if (names == "") begin
      fail("no control output is unknown before the reset, so the start state was not unknown");
    end

    // both resets for their minimum lengths, 4 cycles of their own clocks,
    // asserted together between clock edges
    #0.13;
    rst_n    = 1'b0;
    prst_n   = 1'b0;
    in_reset = 1'b1;
    fork
      watch_control(1'b0);
      watch_control(1'b1);
    join_none
    fork
      begin
        #(4 * clk_ps / 1000.0);
        rst_n = 1'b1;
        $display("GL: rst_n released at clk cycle %0d, %0t", clk_cycles, $realtime);
      end
      begin
        #(4 * pclk_ps / 1000.0);
        prst_n = 1'b1;
        $display("GL: prst_n released at clk cycle %0d, %0t", clk_cycles, $realtime);
      end
    join

    // until both synchronizers have released
    repeat (2) @(posedge pclk);
    in_reset = 1'b0;
    clocks(cycles);

    // the register path works from that state
    apb(1'b0, 12'h07C, '0, id);
    if (id !== 32'h4643_5654) begin
      fail($sformatf("ID reads %h after reset, 46435654 expected", id));
    end
    disable fork;
    $display("GL: %0d clk cycles after reset; unknown control outputs in %0d samples during reset, %0d after",
             cycles, x_in_reset, x_after_reset);
    names = unknown_outputs();
    $display("GL: outputs unknown at the end, not judged:%s", names == "" ? " none" : names);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  task automatic bist_test(input logic [11:0] expected, input bit domain_on);
    logic [31:0] status;
    logic [31:0] result;
    int          start;

    reset_both(8);
    if (domain_on) begin
      power_up();
    end else begin
      wait_status(32'h0000_0F02, 32'h0000_0100, 400, "switched domain OFF after reset", status);
    end
    clocks(20);
    start = clk_cycles;
    apb(1'b1, 12'h000, domain_on ? 32'h102 : 32'h100, status);
    wait_status(32'h0000_0060, 32'h0000_0040, 2000, "BIST to done", status);
    apb(1'b0, 12'h060, '0, result);
    $display("GL: BIST done after %0d clk cycles, STATUS %h, BIST_RESULT %h", clk_cycles - start,
             status, result);
    if (status[7] !== (expected != 0)) begin
      fail($sformatf("STATUS.BIST_FAIL is %b, %b expected", status[7], expected != 0));
    end
    if (result !== {20'd0, expected}) begin
      fail($sformatf("BIST_RESULT is %h, %h expected", result, {20'd0, expected}));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string                 check;
    automatic int          cycles   = 2000;
    automatic logic [11:0] expected = '0;
    automatic real         limit_us = 400.0;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("bist_expected=%h", expected));
    void'($value$plusargs("limit_us=%f", limit_us));
    if (!$value$plusargs("check=%s", check)) begin
      check = "none";
    end

    fork
      begin
        case (check)
          "scan":           scan_test();
          "iso":            iso_test(1'b0, cycles);
          "iso_test_mode":  iso_test(1'b1, cycles);
          "reset":          reset_test(cycles);
          "bist":           bist_test(expected, 1'b1);
          "bist_off":       bist_test(expected, 1'b0);
          default:          fail($sformatf("unknown check '%s'", check));
        endcase
      end
      begin
        #(limit_us * 1000.0);
        fail($sformatf("time limit of %0.1f us reached", limit_us));
      end
    join_any

    $display("GL: %0d clk cycles simulated", clk_cycles);
    if (errors == 0) begin
      $display("GL PASS %s", check);
    end else begin
      $display("GL FAIL %s: %0d errors", check, errors);
    end
    $finish;
  end

endmodule
