// ==========================================================================
// fcvt_power_tb.sv : unit testbench of the power sequencer
// ==========================================================================

`timescale 1ns/1ps

module fcvt_power_tb;

    // ----------------------------------------------------------------------
    // Clock, unit and switched clock gate
    // ----------------------------------------------------------------------

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    reg        power_req = 1'b0;
    reg        mode_req = 1'b0;
    reg        pd_pgood = 1'b1;
    reg        at_limit = 1'b1;
    reg        pk_idle = 1'b1;
    reg        bp_idle = 1'b1;
    reg        eg_idle = 1'b1;

    wire       pd_req;
    wire       iso;
    wire       power_on;
    wire       pgood;
    wire [3:0] power_state;
    wire       sw_clk_en;
    wire       sw_rst;
    wire       mode_bypass;
    wire       grant_conv;
    wire       grant_byp;
    wire       mode_start;
    wire       sw_clk;

    always #0.5 clk = !clk;

    fcvt_power dut (
        .clk         (clk),
        .rst         (rst),
        .test_mode   (test_mode),
        .power_req   (power_req),
        .mode_req    (mode_req),
        .pd_pgood    (pd_pgood),
        .pd_req      (pd_req),
        .at_limit    (at_limit),
        .pk_idle     (pk_idle && !iso),
        .bp_idle     (bp_idle),
        .eg_idle     (eg_idle),
        .iso         (iso),
        .power_on    (power_on),
        .pgood       (pgood),
        .power_state (power_state),
        .sw_clk_en   (sw_clk_en),
        .sw_rst      (sw_rst),
        .mode_bypass (mode_bypass),
        .grant_conv  (grant_conv),
        .grant_byp   (grant_byp),
        .mode_start  (mode_start)
    );

    fcvt_clock_gate u_gate (
        .clk         (clk),
        .enable      (sw_clk_en),
        .test_enable (scan_en),
        .gated_clk   (sw_clk)
    );

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ----------------------------------------------------------------------
    // Power controller with a lag each way
    // ----------------------------------------------------------------------

    integer rise_lag = 10;
    integer fall_lag = 10;
    integer lag_count = 0;

    always @(posedge clk) begin
        if (pd_req != pd_pgood) begin
            lag_count = lag_count + 1;
            if (lag_count >= (pd_req ? rise_lag : fall_lag)) begin
                pd_pgood  <= pd_req;
                lag_count = 0;
            end
        end else begin
            lag_count = 0;
        end
    end

    // ----------------------------------------------------------------------
    // Invariants
    // ----------------------------------------------------------------------

    reg     iso_q = 1'b1;
    reg     sw_rst_q = 1'b1;
    integer reset_edges = 0;
    integer grants_conv = 0;
    integer grants_byp = 0;
    integer starts = 0;

    always @(negedge clk) begin
        if (!test_mode) begin
            // The clamps open only with the supply up and requested
            if (!iso && (!pd_pgood || !pd_req || !pgood)) begin
                $display("ERROR: isolation released without power-good at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (iso_q && !iso && sw_rst_q) begin
                $display("ERROR: isolation released before the switched reset at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (!sw_rst && !sw_clk_en) begin
                $display("ERROR: switched reset released with the clock stopped");
                errors = errors + 1;
            end
        end
        if (grant_conv) grants_conv = grants_conv + 1;
        if (grant_byp) grants_byp = grants_byp + 1;
        if (mode_start) starts = starts + 1;
        if (grant_byp != mode_start) begin
            $display("ERROR: grant_byp and mode_start differ");
            errors = errors + 1;
        end
        iso_q    = iso;
        sw_rst_q = sw_rst;
    end

    // Switched-domain flops must see 16 edges with reset high
    always @(posedge sw_clk) begin
        if (sw_rst && power_state == 4'd3) begin
            reset_edges = reset_edges + 1;
        end
    end

    // ----------------------------------------------------------------------
    // Helpers
    // ----------------------------------------------------------------------

    task automatic step(input integer n);
        begin
            repeat (n) @(posedge clk);
            #0.1;
        end
    endtask

    task automatic wait_state(input [3:0] state, input integer limit, input [8*24-1:0] what);
        integer n;
        begin
            n = 0;
            while (power_state != state && n < limit) begin
                step(1);
                n = n + 1;
            end
            if (power_state != state) begin
                $display("ERROR: %0s: state %0d, expected %0d", what, power_state, state);
                errors = errors + 1;
            end
        end
    endtask

    task automatic expect_true(input reg condition, input [8*48-1:0] what);
        begin
            if (!condition) begin
                $display("ERROR: %0s at cycle %0d", what, cycle);
                errors = errors + 1;
            end
        end
    endtask

    integer start_errors;
    integer fails = 0;

    task automatic report(input [8*40-1:0] name);
        begin
            $display("%0s: %0s", errors == start_errors ? "PASS" : "FAIL", name);
            if (errors != start_errors) begin
                fails = fails + 1;
            end
            start_errors = errors;
        end
    endtask

    task automatic power_up;
        begin
            power_req = 1'b1;
            wait_state(4'd2, 20, "to WAIT_ON");
            expect_true(pd_req && iso, "WAIT_ON requests the supply, isolated");
            wait_state(4'd3, 400, "to RESET");
            wait_state(4'd5, 40, "to ON");
            expect_true(!iso && power_on, "ON releases isolation");
        end
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    integer k;
    integer held_iso;
    integer held_req;
    integer gated_edges;
    integer mark;
    reg     iso_hold;
    reg     req_hold;

    initial begin
        start_errors = 0;

        // Reset leaves WAIT_OFF only once PGOOD is seen low
        step(4);
        rst = 1'b0;
        step(2);
        expect_true(power_state == 4'd0 && iso && !pd_req, "WAIT_OFF after reset");
        wait_state(4'd1, 40, "to OFF");
        expect_true(!pd_pgood, "OFF only after power-good fell");

        // Sequence up, 16 reset edges, release then isolation
        reset_edges = 0;
        grants_conv = 0;
        power_up();
        expect_true(reset_edges == 16, "16 reset edges with the clock running");
        step(4);
        expect_true(grants_conv == 1, "one convert grant at power-up");
        report("power-up sequence");

        // No power-down in convert mode
        power_req = 1'b0;
        step(30);
        expect_true(power_state == 4'd5, "no power-down in convert mode");

        // Mode change waits for idle and the limits
        power_req = 1'b1;
        at_limit = 1'b0;
        mode_req = 1'b1;
        step(10);
        expect_true(!mode_bypass, "mode waits for at_limit");
        at_limit = 1'b1;
        bp_idle  = 1'b0;
        step(10);
        expect_true(!mode_bypass, "mode waits for bp_idle");
        bp_idle = 1'b1;
        grants_byp = 0;
        starts = 0;
        step(3);
        expect_true(mode_bypass && grants_byp == 1 && starts == 1, "bypass entry pulses once");
        expect_true(power_state == 4'd5, "domain stays on with POWER_REQ set");
        power_req = 1'b0;

        // Power-down in bypass: isolate, then stop and reset, then supply off
        wait_state(4'd6, 5, "to ISOLATE");
        expect_true(iso && sw_clk_en && !sw_rst && pd_req, "ISOLATE keeps the clock one cycle");
        step(1);
        expect_true(power_state == 4'd7 && !sw_clk_en && sw_rst && !pd_req, "WAIT_DOWN");
        wait_state(4'd1, 40, "to OFF after power-down");
        report("mode change and power-down");

        // Convert mode needs the domain on
        mode_req = 1'b0;
        step(20);
        expect_true(mode_bypass, "convert mode waits for the domain");
        grants_conv = 0;
        power_up();
        step(4);
        expect_true(!mode_bypass && grants_conv == 1, "convert mode once the domain is on");
        report("convert mode after power-up");

        // Lagging power-good both ways, with a quick off and on
        rise_lag = 60;
        fall_lag = 80;
        mode_req = 1'b1;
        step(4);
        power_req = 1'b0;
        wait_state(4'd7, 10, "to WAIT_DOWN");
        step(5);
        power_req = 1'b1;
        step(40);
        expect_true(power_state == 4'd7 && !pd_req && iso, "stale power-good is not taken");
        wait_state(4'd1, 100, "to OFF with slow fall");
        wait_state(4'd2, 4, "to WAIT_ON at once");
        step(30);
        expect_true(power_state == 4'd2 && iso, "waits for a slow rise");
        wait_state(4'd5, 100, "to ON with slow rise");
        rise_lag = 10;
        fall_lag = 10;
        report("lagging power-good");

        // Reset of clk alone with the domain on, POWER_REQ still set
        expect_true(!iso, "domain on before the reset");
        fall_lag = 50;
        rst = 1'b1;
        step(1);
        expect_true(iso && !pd_req, "reset sets isolation and drops the request");
        step(2);
        rst = 1'b0;
        mark = cycle;
        while (pgood && cycle - mark < 200) begin
            expect_true(iso && !pd_req && power_state == 4'd0, "held in WAIT_OFF until PGOOD low");
            step(1);
        end
        expect_true(cycle - mark > 40, "reset waited for the slow fall");
        fall_lag = 10;
        wait_state(4'd5, 200, "power-up after the reset");
        report("reset of clk alone while on");

        // Reset in the middle of power-up
        mode_req = 1'b1;
        step(3);
        power_req = 1'b0;
        wait_state(4'd1, 80, "down again");
        power_req = 1'b1;
        wait_state(4'd3, 80, "to RESET");
        step(5);
        rst = 1'b1;
        step(2);
        rst = 1'b0;
        expect_true(power_state == 4'd0 && iso && !pd_req, "reset in RESET returns to WAIT_OFF");
        reset_edges = 0;
        wait_state(4'd5, 400, "power-up after reset in RESET");
        expect_true(reset_edges == 16, "a full reset after the interruption");
        report("reset in the middle of power-up");

        // Test mode holds isolation and the supply request
        test_mode = 1'b1;
        scan_en   = 1'b1;
        iso_hold  = iso;
        req_hold  = pd_req;
        held_iso  = 0;
        held_req  = 0;
        for (k = 0; k < 300; k = k + 1) begin
            step(1);
            rst       = ($urandom % 5) == 0;
            power_req = $urandom;
            mode_req  = $urandom;
            force pd_pgood = $urandom;
            if (iso != iso_hold) held_iso = held_iso + 1;
            if (pd_req != req_hold) held_req = held_req + 1;
        end
        release pd_pgood;
        expect_true(held_iso == 0 && held_req == 0, "isolation and pd_req hold in test mode (domain on)");

        // Gate forced on by scan_en with the enable low
        rst = 1'b1;
        step(2);
        expect_true(!sw_clk_en, "switched clock enable low in reset");
        gated_edges = 0;
        mark = cycle;
        fork
            begin
                repeat (20) @(posedge sw_clk);
                gated_edges = 20;
            end
            begin
                step(25);
            end
        join_any
        disable fork;
        expect_true(gated_edges == 20, "scan_en forces the switched clock on");
        scan_en = 1'b0;
        gated_edges = 0;
        step(2);
        fork
            begin
                @(posedge sw_clk);
                gated_edges = 1;
            end
            begin
                step(10);
            end
        join_any
        disable fork;
        expect_true(gated_edges == 0, "switched clock stopped without scan_en");

        // Leave test mode in reset, then the domain off
        test_mode = 1'b0;
        step(2);
        expect_true(iso && !pd_req, "reset after test mode isolates");
        power_req = 1'b0;
        rst = 1'b0;
        wait_state(4'd1, 100, "to OFF after test mode");

        // Test mode with the domain off keeps the clamps closed
        test_mode = 1'b1;
        scan_en   = 1'b1;
        held_iso  = 0;
        held_req  = 0;
        for (k = 0; k < 200; k = k + 1) begin
            step(1);
            rst       = ($urandom % 5) == 0;
            power_req = $urandom;
            if (!iso) held_iso = held_iso + 1;
            if (pd_req) held_req = held_req + 1;
        end
        expect_true(held_iso == 0 && held_req == 0, "isolation and pd_req hold in test mode (domain off)");
        test_mode = 1'b0;
        scan_en   = 1'b0;
        rst       = 1'b0;
        report("test mode hold and scan clock");

        if (fails == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d failing tests", fails);
            $fatal(1, "fcvt_power_tb failed");
        end
        $finish;
    end

endmodule
