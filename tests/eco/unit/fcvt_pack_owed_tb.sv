// ==========================================================================
// fcvt_pack_owed_tb.sv : packer credit copy with the record below zero
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_pack_owed_tb;

    // ----------------------------------------------------------------------
    // Clock, reset and the unit
    // ----------------------------------------------------------------------

    logic          sw_clk = 1'b0;
    logic          sw_rst = 1'b1;
    logic [19:0]   hd_count = '0;
    logic [14:0]   hd_rdptr = '0;
    logic [2559:0] hd_mem = '0;
    logic [11:0]   dq_lines = '0;
    logic [5:0]    queue_occupied = '0;
    logic [1:0]    dq_win_count = '0;
    logic [255:0]  dq_win_chunk = '0;
    logic [44:0]   cr_record = '0;
    logic          cr_load = 1'b0;
    logic [4:0]    cr_ret_valid = '0;
    logic [19:0]   cr_ret_count = '0;
    logic [7:0]    cfg_fill_timer = '0;
    logic          eg_take = 1'b1;
    logic          bist_start = 1'b0;

    wire  [19:0]   pop;
    wire           pk_claim_valid;
    wire           pk_claim_class;
    wire  [1:0]    pk_claim_count;
    wire  [1:0]    pk_take;
    wire           pk_valid;
    wire           pk_sof;
    wire  [255:0]  pk_beat;
    wire  [19:0]   pk_take_count;
    wire           pk_idle;
    wire  [1:0]    bist_done;
    wire  [1:0]    bist_fail;

    always #0.444 sw_clk = ~sw_clk;

    // cr_record is connected by name and driven at the width of the port,
    // so that a copy of the design with eight-bit counters also runs
    fcvt_pack dut (.cr_record (cr_record), .*);

    function automatic bit nine_bits();
        return $bits(dut.credit) == 45;
    endfunction

    function automatic int copy(input int c);
        if (nine_bits()) begin
            return int'($signed(dut.credit[9*c +: 9]));
        end
        return int'(dut.credit[8*c +: 8]);
    endfunction

    int errors = 0;
    int cycle = 0;

    always @(posedge sw_clk) cycle <= cycle + 1;

    task automatic fail(input string what);
        $display("ERROR cycle %0d: %s", cycle, what);
        errors++;
    endtask

    task automatic check(input bit condition, input string what);
        if (!condition) fail(what);
        else $display("ok: %s", what);
    endtask

    // the first 20 of the checks made in every cycle are shown
    int cycle_errors = 0;

    task automatic cycle_fail(input string what);
        cycle_errors++;
        if (cycle_errors <= 20) begin
            fail(what);
        end
    endtask

    // ----------------------------------------------------------------------
    // Class 0 header queue: every entry a valid S2M NDR word
    // ----------------------------------------------------------------------

    int queued = 0;
    int picked = 0;

    initial begin
        for (int e = 0; e < 8; e++) begin
            hd_mem[64*e +: 64] = {32'd0, 29'(e + 1), 3'd1};
        end
    end

    always @(posedge sw_clk) begin
        queued -= int'(pop[3:0]);
        picked += int'(pop[3:0]);
        hd_count[3:0]     <= 4'(queued > 8 ? 8 : queued);
        hd_rdptr[2:0]     <= hd_rdptr[2:0] + pop[2:0];
        queue_occupied[0] <= queued != 0;
    end

    // ----------------------------------------------------------------------
    // Counter of record as fcvt_credit keeps it
    // ----------------------------------------------------------------------

    // A load moves the counter by the change of the limit since the last
    // load, on top of the take and the return of its cycle
    int limit = 32;
    int held = 32;
    int record = 32;
    int record_shown = 32;

    always @(posedge sw_clk) begin
        record = record - int'(pk_take_count[3:0]) + (cr_ret_valid[0] ? int'(cr_ret_count[3:0]) : 0);
        if (cr_load) begin
            record = record + limit - held;
            held   = limit;
        end
        record_shown <= record;
        for (int c = 0; c < 5; c++) begin
            if (nine_bits()) begin
                cr_record[9*c +: 9] <= c == 0 ? 9'(record) : 9'd32;
            end else begin
                cr_record[8*c +: 8] <= c == 0 ? 8'(record) : 8'd32;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Checks in every cycle
    // ----------------------------------------------------------------------

    // A pick needs a credit in the copy and in the record, and the copy
    // stands above the record only at or below zero, where it allows none.
    // The copy stands at 0 in the cycle after a load request while the
    // record may be below zero, which is counted.
    int judged = 0;
    int at_zero_above = 0;
    int below_zero = 0;

    always @(posedge sw_clk) begin
        if (!sw_rst && judged > 2) begin
            int taken;
            int earlier;
            int held_copy;
            taken     = int'(dut.take[3:0]);
            earlier   = int'(dut.take_prev[3:0]);
            held_copy = copy(0);
            if (taken > 0 && taken > held_copy - earlier) begin
                cycle_fail($sformatf("class 0 picked %0d with its copy at %0d", taken, held_copy - earlier));
            end
            if (taken > 0 && taken > record_shown - earlier) begin
                cycle_fail($sformatf("class 0 picked %0d with the record at %0d", taken, record_shown - earlier));
            end
            if (held_copy > record_shown) begin
                if (held_copy > 0) begin
                    cycle_fail($sformatf("class 0 copy %0d above the record %0d", held_copy, record_shown));
                end else begin
                    at_zero_above++;
                end
            end
            if (record_shown < 0) begin
                below_zero++;
            end
        end
        judged = sw_rst ? 0 : judged + 1;
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    task automatic restart();
        @(negedge sw_clk);
        sw_rst = 1'b1;
        repeat (3) @(negedge sw_clk);
        sw_rst = 1'b0;
    endtask

    task automatic load(input int value);
        @(negedge sw_clk);
        limit   = value;
        cr_load = 1'b1;
        @(negedge sw_clk);
        cr_load = 1'b0;
    endtask

    task automatic give_back(input int amount);
        while (amount > 0) begin
            @(negedge sw_clk);
            cr_ret_valid[0]   = 1'b1;
            cr_ret_count[3:0] = 4'(amount > 15 ? 15 : amount);
            amount -= amount > 15 ? 15 : amount;
        end
        @(negedge sw_clk);
        cr_ret_valid[0]   = 1'b0;
        cr_ret_count[3:0] = 4'd0;
    endtask

    task automatic add(input int count);
        @(negedge sw_clk);
        queued += count;
    endtask

    int prior;

    initial begin
        restart();
        repeat (4) @(negedge sw_clk);

        // Six picked, then CRD_LIMIT0 lowered to 2: six more must wait, and
        // the returns let them go one at a time after the fifth
        add(6);
        repeat (12) @(negedge sw_clk);
        check(picked == 6 && record == 26, $sformatf("six picked on a limit of 32, counter %0d", record));
        load(2);
        add(6);
        repeat (30) @(negedge sw_clk);
        check(picked == 6 && record == -4 && copy(0) == -4,
              $sformatf("CRD_LIMIT0 lowered to 2 with 6 in use: %0d of 12 picked, counter %0d, copy %0d; 6, -4 and -4 expected",
                        picked, record, copy(0)));
        for (int k = 1; k <= 12; k++) begin
            int expected;
            expected = 6 + (k > 4 ? (k - 4 > 6 ? 6 : k - 4) : 0);
            give_back(1);
            repeat (6) @(negedge sw_clk);
            check(picked == expected,
                  $sformatf("return %0d of 12: %0d picked, %0d expected, counter %0d", k, picked, expected, record));
        end
        check(record == 2 && copy(0) == 2, $sformatf("every credit back: counter %0d, copy %0d", record, copy(0)));
        load(32);
        repeat (4) @(negedge sw_clk);

        // A load at each cycle from two before to eight after eight
        // messages are queued, with one return every other cycle from the
        // load on
        for (int offset = -2; offset <= 8; offset++) begin
            prior = picked;
            if (offset < 0) begin
                load(2);
                repeat (-offset - 1) @(negedge sw_clk);
                add(8);
            end else begin
                add(8);
                repeat (offset) @(negedge sw_clk);
                load(2);
            end
            for (int k = 0; k < 64 && (record != 2 || queued != 0); k++) begin
                give_back(1);
            end
            repeat (20) @(negedge sw_clk);
            check(picked - prior == 8 && queued == 0 && record == 2 && copy(0) == 2,
                  $sformatf("load %0d cycles after eight queued: %0d picked, counter %0d, copy %0d", offset,
                            picked - prior, record, copy(0)));
            load(32);
            repeat (4) @(negedge sw_clk);
        end

        // The deepest copy: 255 in use on a limit of 255 lowered to 0
        prior = picked;
        load(255);
        add(255);
        repeat (200) @(negedge sw_clk);
        check(picked - prior == 255 && queued == 0, $sformatf("%0d of 255 picked on a limit of 255", picked - prior));
        load(0);
        add(4);
        repeat (20) @(negedge sw_clk);
        check(record == -255 && copy(0) == -255 && queued == 4,
              $sformatf("CRD_LIMIT0 lowered from 255 to 0 with 255 in use: counter %0d, copy %0d, %0d of 4 waiting",
                        record, copy(0), queued));

        // A domain reset loads the copy below zero
        restart();
        repeat (10) @(negedge sw_clk);
        check(copy(0) == -255 && queued == 4, $sformatf("copy %0d after sw_rst with the counter at -255", copy(0)));
        give_back(255);
        repeat (10) @(negedge sw_clk);
        check(record == 0 && queued == 4, $sformatf("every credit back on a limit of 0: counter %0d, %0d waiting",
                                                   record, queued));
        load(32);
        repeat (10) @(negedge sw_clk);
        check(queued == 0 && record == 28, $sformatf("limit raised to 32: %0d waiting, counter %0d", queued, record));
        give_back(4);
        repeat (4) @(negedge sw_clk);

        check(below_zero > 0 && cycle_errors == 0,
              $sformatf("every cycle judged: %0d cycles with the counter below zero, %0d with the copy at 0 above it, %0d failures",
                        below_zero, at_zero_above, cycle_errors));

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_pack_owed_tb failed");
        end
        $finish;
    end

    initial begin
        #20000;
        $display("ERROR: simulation time-out");
        $display("UNIT FAIL: time-out");
        $fatal(1, "fcvt_pack_owed_tb timed out");
    end

endmodule
