// ==========================================================================
// fcvt_credit_owed_tb.sv : credit counters lowered below the credits in use
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_credit_owed_tb;

    // ----------------------------------------------------------------------
    // Clock, reset and the unit
    // ----------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [4:0]  crd_valid = '0;
    logic [19:0] crd_count = '0;
    logic [19:0] pk_take_count = '0;
    logic [19:0] bp_take_count = '0;
    logic [39:0] cfg_limit = {5{8'd32}};
    logic        crd_load = 1'b0;
    logic [19:0] sw_ret_count = '0;
    logic        mode_bypass = 1'b0;
    logic        grant_conv = 1'b0;
    logic        grant_byp = 1'b0;

    wire  [44:0] cr_record;
    wire  [39:0] cr_count;
    wire  [4:0]  cr_ret_valid;
    wire  [19:0] cr_ret_count;
    wire         at_limit;
    wire  [4:0]  dev_crd_valid;
    wire  [19:0] dev_crd_count;

    always #0.444 clk = ~clk;

    // cr_record is connected by name so that a copy of the design with
    // eight-bit counters, whose registers read the record itself, also runs
    fcvt_credit dut (.cr_record (cr_record), .*);

    function automatic bit nine_bits();
        return $bits(dut.cr_record) == 45;
    endfunction

    function automatic int record(input int c);
        if (nine_bits()) begin
            return int'($signed(cr_record[9*c +: 9]));
        end
        return int'(cr_record[8*c +: 8]);
    endfunction

    // CRD_COUNTn as the registers read it
    function automatic int count(input int c);
        if (nine_bits()) begin
            return int'(cr_count[8*c +: 8]);
        end
        return int'(cr_record[8*c +: 8]);
    endfunction

    function automatic int limit(input int c);
        return int'(cfg_limit[8*c +: 8]);
    endfunction

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("ERROR cycle %0d: %s", cycle, what);
            errors++;
        end else begin
            $display("ok: %s", what);
        end
    endtask

    // ----------------------------------------------------------------------
    // Counters as the specification gives them
    // ----------------------------------------------------------------------

    // A load moves each counter by the change of its limit since the last
    // reset or load. Returns pass the port register first.
    int         expected [5];
    int         held [5];
    logic [4:0] valid_q;
    logic [19:0] count_q;
    bit         expected_at_limit;

    always @(posedge clk) begin
        if (rst) begin
            for (int c = 0; c < 5; c++) begin
                expected[c] = limit(c);
                held[c]     = limit(c);
            end
            valid_q           = '0;
            count_q           = '0;
            expected_at_limit = 1'b0;
        end else begin
            expected_at_limit = 1'b1;
            for (int c = 0; c < 5; c++) begin
                int taken;
                if (expected[c] != limit(c)) begin
                    expected_at_limit = 1'b0;
                end
                taken       = mode_bypass ? int'(bp_take_count[4*c +: 4]) : int'(pk_take_count[4*c +: 4]);
                expected[c] = expected[c] - taken + (valid_q[c] ? int'(count_q[4*c +: 4]) : 0);
                if (crd_load) begin
                    expected[c] = expected[c] + limit(c) - held[c];
                    held[c]     = limit(c);
                end
            end
            valid_q = crd_valid;
            count_q = crd_count;
        end
    end

    // Every counter, its register value and at_limit in every cycle
    int mismatches = 0;
    int below_zero = 0;

    always @(negedge clk) begin
        if (!rst) begin
            for (int c = 0; c < 5; c++) begin
                int shown;
                shown = expected[c] > 0 ? expected[c] : 0;
                if (record(c) != expected[c] || count(c) != shown) begin
                    mismatches++;
                    if (mismatches <= 20) begin
                        check(1'b0, $sformatf("class %0d counter %0d read as %0d, %0d read as %0d expected", c,
                                              record(c), count(c), expected[c], shown));
                    end
                end
                if (expected[c] < 0) begin
                    below_zero++;
                end
            end
            if (at_limit !== expected_at_limit) begin
                mismatches++;
                if (mismatches <= 20) begin
                    check(1'b0, $sformatf("at_limit %b, %b expected", at_limit, expected_at_limit));
                end
            end
        end
    end

    // Device credits seen at the merge, summed per class
    int device_total [5];

    always @(posedge clk) begin
        for (int c = 0; c < 5; c++) begin
            if (dev_crd_valid[c]) begin
                device_total[c] += int'(dev_crd_count[4*c +: 4]);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    task automatic take(input int c, input int amount);
        while (amount > 0) begin
            pk_take_count[4*c +: 4] = 4'(amount > 15 ? 15 : amount);
            amount -= amount > 15 ? 15 : amount;
            @(negedge clk);
        end
        pk_take_count[4*c +: 4] = 4'd0;
    endtask

    task automatic give_back(input int c, input int amount);
        while (amount > 0) begin
            crd_valid[c]         = 1'b1;
            crd_count[4*c +: 4]  = 4'(amount > 15 ? 15 : amount);
            amount -= amount > 15 ? 15 : amount;
            @(negedge clk);
        end
        crd_valid[c]        = 1'b0;
        crd_count[4*c +: 4] = 4'd0;
    endtask

    task automatic load();
        crd_load = 1'b1;
        @(negedge clk);
        crd_load = 1'b0;
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        check(record(0) == 32 && count(0) == 32 && at_limit, "counters at their limits after reset");

        // CRD_LIMIT0 lowered from 32 to 2 with 6 in use, and one more taken
        // in the cycle of the load
        take(0, 6);
        cfg_limit[7:0] = 8'd2;
        pk_take_count[3:0] = 4'd1;
        load();
        pk_take_count[3:0] = 4'd0;
        @(negedge clk);
        check(record(0) == -5 && count(0) == 0 && !at_limit,
              $sformatf("CRD_LIMIT0 lowered to 2 with 7 in use: counter %0d read as %0d, -5 read as 0 expected",
                        record(0), count(0)));

        // A load of the same limits leaves the counter below zero
        load();
        @(negedge clk);
        check(record(0) == -5 && count(0) == 0, "a second load of the lowered limit keeps the counter at -5");

        // Returns one at a time raise it back above zero. at_limit follows
        // the counter a cycle later.
        for (int k = 1; k <= 7; k++) begin
            give_back(0, 1);
            @(negedge clk);
            check(record(0) == k - 5 && count(0) == (k > 5 ? k - 5 : 0) && !at_limit,
                  $sformatf("return %0d of 7: counter %0d read as %0d, at_limit %b", k, record(0), count(0),
                            at_limit));
        end
        @(negedge clk);
        check(at_limit, "at_limit once every credit of class 0 is back");

        // The deepest counter: 255 in use on a limit of 255 lowered to 0
        cfg_limit[15:8] = 8'd255;
        load();
        @(negedge clk);
        take(1, 255);
        cfg_limit[15:8] = 8'd0;
        load();
        @(negedge clk);
        check(record(1) == -255 && count(1) == 0 && !at_limit,
              $sformatf("CRD_LIMIT1 lowered from 255 to 0 with 255 in use: counter %0d read as %0d", record(1),
                        count(1)));

        // A limit raised while the counter is below zero
        give_back(1, 100);
        @(negedge clk);
        cfg_limit[15:8] = 8'd200;
        load();
        @(negedge clk);
        check(record(1) == 45 && count(1) == 45,
              $sformatf("CRD_LIMIT1 raised to 200 with the counter at -155: counter %0d read as %0d, 45 expected",
                        record(1), count(1)));
        give_back(1, 155);
        repeat (2) @(negedge clk);
        check(record(1) == 200 && at_limit, "class 1 at its raised limit once the credits are back");

        // A bypass grant gives the device no credit of a class below zero
        cfg_limit[31:24] = 8'd4;
        take(3, 10);
        load();
        @(negedge clk);
        check(record(3) == -6 && count(3) == 0, "CRD_LIMIT3 lowered to 4 with 10 in use");
        for (int c = 0; c < 5; c++) device_total[c] = 0;
        mode_bypass = 1'b1;
        grant_byp   = 1'b1;
        @(negedge clk);
        grant_byp   = 1'b0;
        repeat (30) @(negedge clk);
        check(device_total[3] == 0 && device_total[0] == 2 && device_total[2] == 32,
              $sformatf("bypass grant with CRD_COUNT3 at 0 and its counter at -6: %0d %0d %0d credits for classes 0, 2 and 3",
                        device_total[0], device_total[2], device_total[3]));
        give_back(3, 10);
        repeat (4) @(negedge clk);
        mode_bypass = 1'b0;
        @(negedge clk);
        check(record(3) == 4 && at_limit, "class 3 at its lowered limit once the credits are back");

        check(below_zero > 0 && mismatches == 0,
              $sformatf("every cycle against the specification: %0d counter cycles below zero, %0d mismatches",
                        below_zero, mismatches));

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_credit_owed_tb failed");
        end
        $finish;
    end

endmodule
