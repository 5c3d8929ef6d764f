// ==========================================================================
// fcvt_pack_tb.sv : unit testbench of the packer
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_pack_tb;

    // ----------------------------------------------------------------------
    // Clock, reset and device under test
    // ----------------------------------------------------------------------

    logic          sw_clk = 1'b0;
    logic          sw_rst = 1'b1;
    logic [19:0]   hd_count = '0;
    logic [14:0]   hd_rdptr = '0;
    logic [2559:0] hd_mem = '0;
    logic [11:0]   dq_lines = '0;
    logic [1:0]    dq_win_count = '0;
    logic [255:0]  dq_win_chunk = '0;
    logic [39:0]   cr_record = '0;
    logic          cr_load = 1'b0;
    logic [4:0]    cr_ret_valid = '0;
    logic [19:0]   cr_ret_count = '0;
    logic [7:0]    cfg_fill_timer = '0;
    logic          eg_take;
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

    fcvt_pack dut (.*);

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string what);
        $display("ERROR cycle %0d: %s", cycle, what);
        errors++;
    endtask

    // ----------------------------------------------------------------------
    // Header queue model: eight head entries a class
    // ----------------------------------------------------------------------

    // Per-class lists are arrays with head and tail indices, since arrays
    // of queues lost entries in the simulator used.
    localparam int DEPTH = 4096;
    logic [63:0]  backlog [5][DEPTH];
    logic [63:0]  expected [5][DEPTH];
    logic [511:0] lines_expected [2][DEPTH];
    logic [511:0] lines_complete [2][DEPTH];
    int           backlog_head [5];
    int           backlog_tail [5];
    int           expected_head [5];
    int           expected_tail [5];
    int           expected_line_head [2];
    int           expected_line_tail [2];
    int           complete_head [2];
    int           complete_tail [2];
    int           count [5];
    int           rdptr [5];

    logic [2559:0] mem_next;

    always @(posedge sw_clk) begin
        mem_next = hd_mem;
        for (int c = 0; c < 5; c++) begin
            int taken;
            int free_before;
            int refill;
            taken = int'(pop[4*c +: 4]);
            if (taken > count[c]) fail($sformatf("class %0d popped %0d of %0d", c, taken, count[c]));
            free_before = 8 - count[c];
            refill      = 0;
            // Entries popped this cycle stay readable in the next
            while (refill < free_before && backlog_head[c] != backlog_tail[c]) begin
                logic [63:0] word;
                word = backlog[c][backlog_head[c] % DEPTH];
                backlog_head[c]++;
                mem_next[512*c + 64*((rdptr[c] + count[c] + refill) % 8) +: 64] = word;
                refill++;
            end
            count[c] = count[c] + refill - taken;
            rdptr[c] = (rdptr[c] + taken) % 8;
            hd_count[4*c +: 4] <= 4'(count[c]);
            hd_rdptr[3*c +: 3] <= 3'(rdptr[c]);
        end
        hd_mem <= mem_next;
    end

    // ----------------------------------------------------------------------
    // Data queue model: complete lines, claims and a two-chunk window
    // ----------------------------------------------------------------------

    logic [127:0] window [$];
    logic [127:0] claimed [$];

    always @(posedge sw_clk) begin
        for (int k = 0; k < pk_take; k++) begin
            if (window.size() == 0) fail("chunk taken from an empty window");
            else void'(window.pop_front());
        end
        while (claimed.size() != 0) window.push_back(claimed.pop_front());
        if (pk_claim_valid) begin
            for (int k = 0; k < pk_claim_count; k++) begin
                logic [511:0] line;
                if (complete_head[pk_claim_class] == complete_tail[pk_claim_class]) begin
                    fail("claim of a line that is not complete");
                end else begin
                    line = lines_complete[pk_claim_class][complete_head[pk_claim_class] % DEPTH];
                    complete_head[pk_claim_class]++;
                    for (int j = 0; j < 4; j++) claimed.push_back(line[128*j +: 128]);
                end
            end
        end
        for (int p = 0; p < 2; p++) begin
            int lines;
            lines = complete_tail[p] - complete_head[p];
            dq_lines[6*p +: 6] <= lines > 32 ? 6'd32 : 6'(lines);
        end
        dq_win_count   <= window.size() >= 2 ? 2'd2 : 2'(window.size());
        dq_win_chunk   <= {window.size() >= 2 ? window[1] : 128'd0,
                           window.size() >= 1 ? window[0] : 128'd0};
    end

    // ----------------------------------------------------------------------
    // Counters of record and fabric returns
    // ----------------------------------------------------------------------

    int record [5];
    int granted [5];
    int taken_total [5];
    int owed_returns [5];
    int return_percent = 0;
    bit returns_on = 1'b0;

    always @(posedge sw_clk) begin
        logic [4:0]  valid_next;
        logic [19:0] count_next;
        valid_next = '0;
        count_next = '0;
        for (int c = 0; c < 5; c++) begin
            // No take may go beyond the credits held before the cycle
            taken_total[c] += int'(pop[4*c +: 4]);
            if (taken_total[c] > granted[c]) begin
                fail($sformatf("class %0d took %0d with %0d credits", c, taken_total[c], granted[c]));
            end
            record[c] = record[c] - int'(pk_take_count[4*c +: 4])
                      + (cr_ret_valid[c] ? int'(cr_ret_count[4*c +: 4]) : 0);
            granted[c] += cr_ret_valid[c] ? int'(cr_ret_count[4*c +: 4]) : 0;
            if (returns_on && owed_returns[c] != 0 && ($urandom % 100) < return_percent) begin
                int amount;
                amount = 1 + $urandom % 15;
                if (amount > owed_returns[c]) amount = owed_returns[c];
                owed_returns[c] -= amount;
                valid_next[c] = 1'b1;
                count_next[4*c +: 4] = 4'(amount);
            end
        end
        cr_ret_valid <= valid_next;
        cr_ret_count <= count_next;
        for (int c = 0; c < 5; c++) cr_record[8*c +: 8] <= 8'(record[c]);
    end

    task automatic give_credit(input int c, input int amount);
        @(negedge sw_clk);
        owed_returns[c] = 0;
        cr_ret_valid[c] = 1'b1;
        cr_ret_count[4*c +: 4] = 4'(amount);
    endtask

    // Local copy against the record, one cycle behind the take
    always @(posedge sw_clk) begin
        if (!sw_rst) begin
            for (int c = 0; c < 5; c++) begin
                if (dut.credit[8*c +: 8] != cr_record[8*c +: 8]) begin
                    fail($sformatf("class %0d local copy %0d, record %0d",
                                   c, dut.credit[8*c +: 8], cr_record[8*c +: 8]));
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Egress model and flit decoder
    // ----------------------------------------------------------------------

    int           ready_percent = 100;
    logic         ready_now = 1'b1;
    logic [255:0] flit [8];
    int           beat_index = 0;
    int           decoded [5];
    int           flits = 0;
    int           beat_cycles [$];
    logic [511:0] owed_lines [$];
    int           owed_chunk = 0;

    assign eg_take = pk_valid && ready_now;

    always @(negedge sw_clk) ready_now = ($urandom % 100) < ready_percent;

    task automatic decode_flit();
        for (int p = 1; p < 16; p++) begin
            logic [127:0] slot;
            logic [15:0]  formats;
            logic [1:0]   format;
            int           units;
            slot    = flit[p / 2][128*(p % 2) +: 128];
            formats = p < 8 ? flit[3][239:224] : flit[7][239:224];
            format  = p < 8 ? formats[2*(p-1) +: 2] : formats[2*(p-8) +: 2];
            units   = (p == 7 || p == 15) ? 3 : 4;
            if (p == 7 || p == 15) begin
                if (flit[p / 2][255:240] != 16'd0) fail("CRC field written by the packer");
                if (p == 7 && formats[15:14] != 2'd0) fail("half 0 format bits [15:14] set");
                slot[127:96] = '0;
            end
            if (format == 2'd0 && slot != '0) fail($sformatf("empty position %0d not zero", p));
            if (format == 2'd3) fail("reserved format");
            if (format == 2'd2) begin
                if (p == 7 || p == 15) fail("data chunk in position 7 or 15");
                if (owed_lines.size() == 0) begin
                    fail("chunk without a line owed");
                end else begin
                    if (slot != owed_lines[0][128*owed_chunk +: 128]) begin
                        fail($sformatf("chunk %0d of a line differs", owed_chunk));
                    end
                    owed_chunk++;
                    if (owed_chunk == 4) begin
                        void'(owed_lines.pop_front());
                        owed_chunk = 0;
                    end
                end
            end
            if (format == 2'd1) begin
                int data_slots;
                data_slots = 0;
                for (int u = 0; u < units; u++) begin
                    logic [31:0] unit;
                    logic [63:0] message;
                    int          c;
                    unit = slot[32*u +: 32];
                    if (unit[2:0] == 3'd0) continue;
                    c = int'(unit[2:0]) - 1;
                    if (c == 2) begin
                        if (u == units - 1) begin
                            fail("D2H Req cut at the end of a slot");
                            break;
                        end
                        message = {slot[32*(u+1) +: 32], unit};
                        u++;
                    end else begin
                        message = {32'd0, unit};
                    end
                    if (expected_head[c] == expected_tail[c]) begin
                        fail($sformatf("unexpected message of class %0d", c));
                    end else begin
                        logic [63:0] want;
                        want = expected[c][expected_head[c] % DEPTH];
                        expected_head[c]++;
                        if (c != 2) want[63:32] = '0;
                        if (message != want) fail($sformatf("class %0d message %h, expected %h", c, message, want));
                    end
                    decoded[c]++;
                    owed_returns[c]++;
                    if (c == 1 || c == 4) begin
                        data_slots++;
                        owed_lines.push_back(lines_expected[c == 4][expected_line_head[c == 4] % DEPTH]);
                        expected_line_head[c == 4]++;
                    end
                end
                if (data_slots > 2) fail("more than two data lines in a slot");
            end
        end
        if (flit[0][127:0] != '0) fail("flit header not left zero");
    endtask

    always @(posedge sw_clk) begin
        cycle <= cycle + 1;
        if (!sw_rst && pk_valid && eg_take) begin
            if (pk_sof != (beat_index == 0)) fail("pk_sof out of step");
            flit[beat_index] = pk_beat;
            beat_cycles.push_back(cycle);
            if (beat_index == 7) begin
                decode_flit();
                flits++;
                beat_index = 0;
            end else begin
                beat_index++;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Pending image checks
    // ----------------------------------------------------------------------

    int waits = 0;
    int meets = 0;
    int max_used = 0;

    always @(posedge sw_clk) begin
        if (!sw_rst) begin
            int even_uses;
            int odd_uses;
            even_uses = 0;
            odd_uses  = 0;
            if (dut.read_issue) begin
                if (dut.read_mac) odd_uses++; else even_uses++;
            end
            if (dut.wait_valid) begin
                if (dut.wait_ptr[0]) odd_uses++; else even_uses++;
            end
            if (dut.write_now) begin
                if (dut.write_mac) odd_uses++; else even_uses++;
            end
            if (even_uses > 1 || odd_uses > 1) fail("two accesses on one pending-image macro");
            if (dut.write_wait) waits++;
            if (dut.read_issue && (dut.write_now || dut.wait_valid)) meets++;
            if (int'(dut.used) > max_used) max_used = int'(dut.used);
            if (dut.used > 128) fail("pending image over 128 beats");
        end
    end

    // Cases reached
    int cover_same = 0;
    int cover_two_chunks = 0;
    int cover_req_three = 0;
    int cover_blocked = 0;

    always @(posedge sw_clk) begin
        if (!sw_rst) begin
            if (dut.same_class) cover_same++;
            if (dut.chunk_b) cover_two_chunks++;
            if ((dut.a_three && dut.pick_a[2]) || (dut.b_three && dut.pick_b[2])) cover_req_three++;
            if (dut.b_open && dut.header_a && !dut.header_b && (dut.blocked_for & dut.pick_a) != 0) cover_blocked++;
        end
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    int serial = 0;

    task automatic push_message(input int c);
        logic [63:0] word;
        serial++;
        word = {$urandom, serial[20:0], 8'(c), 3'(c + 1)};
        if (c == 2) word[63:32] = {serial[28:0], 3'd7};
        backlog[c][backlog_tail[c] % DEPTH] = word;
        backlog_tail[c]++;
        expected[c][expected_tail[c] % DEPTH] = word;
        expected_tail[c]++;
        if (c == 1 || c == 4) begin
            logic [511:0] line;
            for (int w = 0; w < 16; w++) line[32*w +: 32] = $urandom;
            lines_complete[c == 4][complete_tail[c == 4] % DEPTH] = line;
            complete_tail[c == 4]++;
            lines_expected[c == 4][expected_line_tail[c == 4] % DEPTH] = line;
            expected_line_tail[c == 4]++;
        end
    endtask

    task automatic restart(input int limit);
        @(negedge sw_clk);
        sw_rst = 1'b1;
        for (int c = 0; c < 5; c++) begin
            record[c]       = limit;
            granted[c]      = limit;
            taken_total[c]  = 0;
            owed_returns[c] = 0;
        end
        repeat (3) @(negedge sw_clk);
        sw_rst = 1'b0;
    endtask

    function automatic bit drained();
        for (int c = 0; c < 5; c++) begin
            if (expected_head[c] != expected_tail[c]) return 1'b0;
        end
        return owed_lines.size() == 0 && pk_idle && beat_index == 0;
    endfunction

    task automatic wait_drained(input string what);
        int limit;
        limit = 0;
        while (!drained() && limit < 20000) begin
            @(posedge sw_clk);
            limit++;
        end
        if (limit >= 20000) fail({"time-out: ", what});
        else $display("ok: %s", what);
        repeat (3) @(posedge sw_clk);
    endtask

    task automatic check(input bit condition, input string what);
        if (!condition) fail(what);
        else $display("ok: %s", what);
    endtask

    int sent_before [5];
    int seen_cycle = -1;

    always @(posedge sw_clk) begin
        if (seen_cycle < 0 && hd_count != '0) seen_cycle = cycle;
    end

    int first_beat;

    initial begin
        repeat (4) @(posedge sw_clk);

        // Credits run down to zero with 1, 2 and many messages queued
        for (int c = 0; c < 5; c++) begin
            for (int queued = 1; queued <= 3; queued++) begin
                int messages;
                int limit;
                messages = queued == 3 ? 24 : queued;
                limit    = queued == 3 ? 5 : 1;
                restart(limit);
                for (int i = 0; i < messages; i++) push_message(c);
                repeat (60) @(posedge sw_clk);
                check(decoded[c] - sent_before[c] == limit,
                      $sformatf("class %0d, %0d queued, %0d credits: %0d sent",
                                c, messages, limit, decoded[c] - sent_before[c]));
                // Returns one at a time until the queue is empty
                while (expected_head[c] != expected_tail[c]) begin
                    give_credit(c, 1);
                    @(negedge sw_clk);
                    cr_ret_valid[c] = 1'b0;
                    repeat (2 + $urandom % 4) @(negedge sw_clk);
                end
                wait_drained($sformatf("class %0d drained on single returns", c));
                sent_before[c] = decoded[c];
            end
        end

        // Timer zero: the message leaves in beat 0, later beats seal at once
        restart(64);
        returns_on     = 1'b1;
        return_percent = 30;
        cfg_fill_timer = 8'd0;
        beat_cycles.delete();
        seen_cycle = -1;
        push_message(3);
        wait_drained("timer zero, one message");
        check(beat_cycles.size() == 8 && beat_cycles[7] - beat_cycles[0] == 7,
              "timer zero seals a beat every cycle");
        check(beat_cycles[0] - seen_cycle == 3,
              $sformatf("beat 0 at the egress %0d cycles after hd_count", beat_cycles[0] - seen_cycle));

        // Timer nonzero: each later beat waits the timer
        cfg_fill_timer = 8'd4;
        beat_cycles.delete();
        push_message(0);
        wait_drained("timer four, one message");
        check(beat_cycles.size() == 8 && beat_cycles[7] - beat_cycles[1] == 6 * 5,
              "timer four seals an empty beat after five cycles");

        // Timer nonzero gathers messages that arrive apart
        flits = 0;
        push_message(0);
        repeat (6) @(posedge sw_clk);
        push_message(0);
        repeat (3) @(posedge sw_clk);
        push_message(0);
        wait_drained("timer four, three messages apart");
        check(flits == 1, "three messages apart share one flit");

        // Mixed traffic with data lines, egress always ready
        cfg_fill_timer = 8'd0;
        for (int i = 0; i < 300; i++) push_message($urandom % 5);
        wait_drained("mixed traffic with data lines");

        // Egress stalled: the pending image holds beats, then drains while
        // the packer still writes
        ready_percent = 0;
        cfg_fill_timer = 8'd2;
        for (int i = 0; i < 400; i++) push_message($urandom % 5);
        repeat (300) @(posedge sw_clk);
        check(max_used >= 100, $sformatf("pending image held %0d beats", max_used));
        ready_percent = 50;
        for (int i = 0; i < 200; i++) begin
            push_message($urandom % 5);
            if (i % 4 == 0) @(posedge sw_clk);
        end
        wait_drained("stalled egress drained");
        check(meets > 0 && waits > 0,
              $sformatf("packer and egress met on the pending image (%0d meets, %0d waits)", meets, waits));
        ready_percent = 100;

        check(cover_same > 0 && cover_two_chunks > 0 && cover_req_three > 0 && cover_blocked > 0,
              $sformatf("cases reached: %0d same-class pairs, %0d two-chunk cycles, %0d D2H Req in 7 or 15, %0d data-slot waits",
                        cover_same, cover_two_chunks, cover_req_three, cover_blocked));

        // Memory BIST on the idle macros
        @(negedge sw_clk);
        bist_start = 1'b1;
        @(negedge sw_clk);
        bist_start = 1'b0;
        begin
            int limit;
            limit = 0;
            while (bist_done != 2'b11 && limit < 10000) begin
                @(posedge sw_clk);
                limit++;
            end
        end
        check(bist_done == 2'b11 && bist_fail == '0, "BIST of the pending-image macros passes");

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_pack_tb failed");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("ERROR: simulation time-out");
        $display("UNIT FAIL: time-out");
        $fatal(1, "fcvt_pack_tb timed out");
    end

endmodule
