// ==========================================================================
// fcvt_bypass_tb.sv : unit testbench of the bypass path
// ==========================================================================

`timescale 1ns/1ps

module fcvt_bypass_tb;

    // ----------------------------------------------------------------------
    // Clock, reset and the unit
    // ----------------------------------------------------------------------

    localparam integer FLITS   = 48;
    localparam [15:0]  POLY    = 16'hF053;
    localparam integer LATENCY = 5;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          mode_start = 1'b0;
    reg          byp_valid = 1'b0;
    reg          in_sof = 1'b0;
    reg  [255:0] in_data = 256'd0;
    reg  [11:0]  cfg_timeout = 12'd200;
    reg  [3:0]   cfg_tries = 4'd4;
    reg          link_clear = 1'b0;
    reg          sink_ready = 1'b1;

    wire         bp_valid;
    wire         bp_sof;
    wire [255:0] bp_beat;
    wire         eg_take_bp = bp_valid && sink_ready;
    wire         bp_ack_valid;
    wire [9:0]   bp_ack_seq;
    wire         bp_retry_valid;
    wire [9:0]   bp_retry_seq;
    wire [19:0]  bp_take_count;
    wire         bp_link_failed;
    wire         bp_crc_error;
    wire         bp_retry_sent;
    wire         bp_idle;

    always #0.5 clk = !clk;

    fcvt_bypass dut (
        .clk            (clk),
        .rst            (rst),
        .mode_bypass    (1'b1),
        .mode_start     (mode_start),
        .byp_valid      (byp_valid),
        .in_sof         (in_sof),
        .in_data        (in_data),
        .cfg_timeout    (cfg_timeout),
        .cfg_tries      (cfg_tries),
        .link_clear     (link_clear),
        .bp_valid       (bp_valid),
        .bp_sof         (bp_sof),
        .bp_beat        (bp_beat),
        .eg_take_bp     (eg_take_bp),
        .bp_ack_valid   (bp_ack_valid),
        .bp_ack_seq     (bp_ack_seq),
        .bp_retry_valid (bp_retry_valid),
        .bp_retry_seq   (bp_retry_seq),
        .bp_take_count  (bp_take_count),
        .bp_link_failed (bp_link_failed),
        .bp_crc_error   (bp_crc_error),
        .bp_retry_sent  (bp_retry_sent),
        .bp_idle        (bp_idle)
    );

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ----------------------------------------------------------------------
    // Reference flits
    // ----------------------------------------------------------------------

    reg  [255:0] flit_mem [0:FLITS-1][0:7];
    integer      half_count [0:FLITS-1][0:1][0:4];

    function automatic [15:0] crc_half(input [1007:0] bits);
        reg [15:0] crc;
        reg        feedback;
        integer    i;
        begin
            crc = 16'hFFFF;
            for (i = 0; i < 1008; i = i + 1) begin
                feedback = crc[15] ^ bits[i];
                crc      = {crc[14:0], 1'b0} ^ (feedback ? POLY : 16'd0);
            end
            crc_half = crc;
        end
    endfunction

    function automatic [15:0] crc_of(input [255:0] b0, input [255:0] b1,
                                     input [255:0] b2, input [255:0] b3);
        crc_of = crc_half({b3[239:0], b2, b1, b0});
    endfunction

    task automatic count_slot(input integer seq, input integer half,
                              input [127:0] slot, input integer units);
        integer u;
        integer tag;
        reg     skip;
        begin
            skip = 1'b0;
            for (u = 0; u < units; u = u + 1) begin
                tag = slot[32*u +: 3];
                if (skip) begin
                    skip = 1'b0;
                end else if (tag == 3) begin
                    if (u != units - 1) begin
                        half_count[seq][half][2] = half_count[seq][half][2] + 1;
                        skip = 1'b1;
                    end
                end else if (tag >= 1 && tag <= 5) begin
                    half_count[seq][half][tag - 1] = half_count[seq][half][tag - 1] + 1;
                end
            end
        end
    endtask

    task automatic make_flits;
        reg [127:0] pos [0:15];
        reg [15:0]  formats [0:1];
        integer     seq;
        integer     p;
        integer     h;
        integer     c;
        integer     f;
        integer     u;
        begin
            for (seq = 0; seq < FLITS; seq = seq + 1) begin
                for (h = 0; h < 2; h = h + 1) begin
                    for (c = 0; c < 5; c = c + 1) begin
                        half_count[seq][h][c] = 0;
                    end
                    formats[h] = 16'd0;
                end
                pos[0] = {117'd0, 1'b1, seq[9:0]};
                for (p = 1; p < 16; p = p + 1) begin
                    h = p / 8;
                    pos[p] = 128'd0;
                    if (p == 7 || p == 15) begin
                        f = $urandom % 2;
                    end else begin
                        f = $urandom % 3;
                    end
                    if (f == 1) begin
                        for (u = 0; u < 4; u = u + 1) begin
                            pos[p][32*u +: 32] = $urandom;
                        end
                        if (p == 7 || p == 15) begin
                            pos[p][127:96] = 32'd0;
                        end
                        count_slot(seq, h, pos[p], (p == 7 || p == 15) ? 3 : 4);
                    end else if (f == 2) begin
                        for (u = 0; u < 4; u = u + 1) begin
                            pos[p][32*u +: 32] = $urandom;
                        end
                    end
                    if (h == 0) begin
                        formats[0][2*(p-1) +: 2] = f[1:0];
                    end else begin
                        formats[1][2*(p-8) +: 2] = f[1:0];
                    end
                end
                pos[7][111:96]  = formats[0];
                pos[15][111:96] = formats[1];
                for (p = 0; p < 8; p = p + 1) begin
                    flit_mem[seq][p] = {pos[2*p+1], pos[2*p]};
                end
                flit_mem[seq][3][255:240] = crc_of(flit_mem[seq][0], flit_mem[seq][1],
                                                   flit_mem[seq][2], flit_mem[seq][3]);
                flit_mem[seq][7][255:240] = crc_of(flit_mem[seq][4], flit_mem[seq][5],
                                                   flit_mem[seq][6], flit_mem[seq][7]);
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Device model
    // ----------------------------------------------------------------------

    integer corrupt [0:FLITS-1][0:1];
    integer truncate [0:FLITS-1];
    integer lose [0:FLITS-1];
    integer repeat_back [0:FLITS-1];
    integer inner_gap [0:FLITS-1][0:1];
    integer cut_beats = 4;
    integer send_cycle [0:FLITS-1];
    integer replay_from = -1;
    integer retries_seen = 0;
    integer acked = 0;
    integer sent_flits = 0;
    integer half_gap = 0;
    integer dangle = 0;

    always @(negedge clk) begin
        if (!rst && bp_retry_valid) begin
            replay_from  = bp_retry_seq;
            retries_seen = retries_seen + 1;
        end
        if (!rst && bp_ack_valid) begin
            if (bp_ack_seq != acked[9:0]) begin
                $display("ERROR: ack %0d, expected %0d", bp_ack_seq, acked);
                errors = errors + 1;
            end
            acked = acked + 1;
        end
    end

    task automatic drive_beat(input reg valid, input reg sof, input [255:0] data);
        begin
            @(posedge clk);
            #0.1;
            byp_valid = valid;
            in_sof    = sof;
            in_data   = data;
        end
    endtask

    task automatic send_flit(input integer seq);
        reg [255:0] beat;
        integer     b;
        integer     h;
        integer     g;
        begin
            for (b = 0; b < (truncate[seq] > 0 ? cut_beats : 8); b = b + 1) begin
                h    = b / 4;
                beat = flit_mem[seq][b];
                if (corrupt[seq][h] > 0 && b % 4 == 1) begin
                    beat[77] = !beat[77];
                end
                if (b == 4) begin
                    for (g = 0; g < half_gap; g = g + 1) begin
                        drive_beat(1'b0, 1'b0, 256'd0);
                    end
                end
                // A gap inside a half breaks the rule that its beats are
                // back to back
                if (b % 4 == 2 && inner_gap[seq][h] > 0) begin
                    drive_beat(1'b0, 1'b0, 256'd0);
                end
                drive_beat(1'b1, b == 0, beat);
                if (b == 0) begin
                    send_cycle[seq] = cycle;
                end
            end
            for (h = 0; h < 2; h = h + 1) begin
                if (corrupt[seq][h] > 0) begin
                    corrupt[seq][h] = corrupt[seq][h] - 1;
                end
            end
            if (truncate[seq] > 0) begin
                truncate[seq] = truncate[seq] - 1;
            end
            for (h = 0; h < 2; h = h + 1) begin
                if (inner_gap[seq][h] > 0) begin
                    inner_gap[seq][h] = inner_gap[seq][h] - 1;
                end
            end
            sent_flits = sent_flits + 1;
        end
    endtask

    // Sends back to back until every flit is acknowledged and replays from
    // each retry request at the next flit boundary
    task automatic run_device(input integer first, input integer limit);
        integer next;
        integer start;
        integer idle;
        begin
            idle  = 0;
            next  = first;
            start = cycle;
            while (acked < FLITS && cycle - start < limit) begin
                if (replay_from >= 0) begin
                    next        = replay_from;
                    replay_from = -1;
                end
                if (next < FLITS && lose[next] > 0) begin
                    // a flit lost on the link
                    lose[next] = lose[next] - 1;
                    next       = next + 1;
                end else if (next < FLITS) begin
                    send_flit(next);
                    if (repeat_back[next] > 0) begin
                        // an old flit sent again
                        repeat_back[next] = repeat_back[next] - 1;
                        send_flit(next - 3);
                    end
                    next = next + 1;
                    idle = 0;
                end else begin
                    drive_beat(1'b0, 1'b0, 256'd0);
                    // The device's own acknowledgement timer replays from
                    // the oldest flit not acknowledged
                    idle = idle + 1;
                    if (idle == 400) begin
                        next = acked;
                        idle = 0;
                    end
                end
            end
            drive_beat(1'b0, 1'b0, 256'd0);
        end
    endtask

    // ----------------------------------------------------------------------
    // Fabric checker
    // ----------------------------------------------------------------------

    reg  [255:0] out_beat [0:7];
    integer      out_count = 0;
    integer      exp_seq = 0;
    integer      exp_half = 0;
    integer      latency_min = 1000;
    integer      latency_max = 0;
    integer      flits_out = 0;
    integer      empty0_seen = 0;
    integer      empty1_seen = 0;
    integer      counted [0:4];
    integer      delivered [0:4];
    integer      crc_errors = 0;
    integer      occupancy = 0;
    integer      both_empty = 0;
    integer      test_start = 0;

    task automatic check_flit;
        integer     seq;
        integer     h;
        integer     c;
        reg         real0;
        reg         real1;
        reg         empty0;
        reg         empty1;
        reg [255:0] head;
        begin
            seq    = out_beat[0][9:0];
            head   = {245'd0, out_beat[0][10:0]};
            real0  = 1'b0;
            real1  = 1'b0;
            if (seq < FLITS) begin
                real0 = out_beat[0] == flit_mem[seq][0] && out_beat[1] == flit_mem[seq][1]
                     && out_beat[2] == flit_mem[seq][2] && out_beat[3] == flit_mem[seq][3];
                real1 = out_beat[4] == flit_mem[seq][4] && out_beat[5] == flit_mem[seq][5]
                     && out_beat[6] == flit_mem[seq][6] && out_beat[7] == flit_mem[seq][7];
            end
            empty0 = out_beat[0] == head && out_beat[1] == 256'd0 && out_beat[2] == 256'd0
                  && out_beat[3][239:0] == 240'd0;
            empty1 = out_beat[4] == 256'd0 && out_beat[5] == 256'd0 && out_beat[6] == 256'd0
                  && out_beat[7][239:0] == 240'd0;
            if (crc_of(out_beat[0], out_beat[1], out_beat[2], out_beat[3]) != out_beat[3][255:240]
             || crc_of(out_beat[4], out_beat[5], out_beat[6], out_beat[7]) != out_beat[7][255:240]) begin
                $display("ERROR: flit %0d leaves with a bad half CRC", seq);
                errors = errors + 1;
            end
            // A replay whose half 1 fails again leaves with both halves empty
            if (!real0 && !real1) begin
                both_empty = both_empty + 1;
            end
            if (!(real0 || empty0) || !(real1 || empty1)) begin
                $display("ERROR: flit %0d matches neither its reference nor an empty half", seq);
                errors = errors + 1;
            end
            // Real halves must reach the fabric once each, in order
            if (real0) begin
                if (seq != exp_seq || exp_half != 0) begin
                    $display("ERROR: half 0 of flit %0d out of order (expected %0d.%0d)", seq, exp_seq, exp_half);
                    errors = errors + 1;
                end
                exp_half = 1;
            end else begin
                empty0_seen = empty0_seen + 1;
                if (seq != exp_seq || exp_half != 1) begin
                    $display("ERROR: empty half 0 of flit %0d without an earlier delivery", seq);
                    errors = errors + 1;
                end
            end
            if (real1) begin
                if (seq != exp_seq || exp_half != 1) begin
                    $display("ERROR: half 1 of flit %0d out of order", seq);
                    errors = errors + 1;
                end
                exp_half = 0;
                exp_seq  = exp_seq + 1;
            end else begin
                empty1_seen = empty1_seen + 1;
            end
            for (h = 0; h < 2; h = h + 1) begin
                if ((h == 0 && real0) || (h == 1 && real1)) begin
                    for (c = 0; c < 5; c = c + 1) begin
                        delivered[c] = delivered[c] + half_count[seq][h][c];
                    end
                end
            end
            flits_out = flits_out + 1;
        end
    endtask

    integer c_init;
    integer lat;

    initial begin
        for (c_init = 0; c_init < 5; c_init = c_init + 1) begin
            counted[c_init]   = 0;
            delivered[c_init] = 0;
        end
    end

    always @(negedge clk) begin
        if (!rst) begin
            for (c_init = 0; c_init < 5; c_init = c_init + 1) begin
                counted[c_init] = counted[c_init] + bp_take_count[4*c_init +: 4];
            end
            if (bp_crc_error) begin
                crc_errors = crc_errors + 1;
            end
            if (eg_take_bp) begin
                if (bp_sof) begin
                    if (out_count != 0) begin
                        $display("ERROR: flit cut short after %0d beats", out_count);
                        errors = errors + 1;
                    end
                    out_count = 0;
                    // A resend of the same flit can overwrite the send
                    // time while an older copy still waits in the buffer;
                    // such a sample is shorter than the pipeline and skipped
                    if (bp_beat[9:0] < FLITS && cycle - send_cycle[bp_beat[9:0]] >= LATENCY) begin
                        lat = cycle - send_cycle[bp_beat[9:0]];
                        if (lat < latency_min) latency_min = lat;
                        if (lat > latency_max) latency_max = lat;
                    end
                end else if (out_count == 0) begin
                    $display("ERROR: beat without a first beat");
                    errors = errors + 1;
                end
                out_beat[out_count] = bp_beat;
                out_count = out_count + 1;
                if (out_count == 8) begin
                    check_flit();
                    out_count = 0;
                end
            end
            if (dut.count > occupancy) begin
                occupancy = dut.count;
            end
            // The east buffer must never overflow
            if (dut.count > 5'd20 || (dut.push && !dut.pop && dut.count == 5'd20)) begin
                $display("ERROR: east buffer overflow at cycle %0d", cycle);
                errors = errors + 1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Test sequence
    // ----------------------------------------------------------------------

    integer start_errors;
    integer j;
    integer k;
    integer sink_mode = 0;
    integer test_cycle = 0;

    // Fabric readiness by test
    always @(posedge clk) begin
        #0.1;
        test_cycle = cycle - test_start;
        case (sink_mode)
            1: sink_ready = !(test_cycle >= 60 && test_cycle < 80);
            2: sink_ready = !(test_cycle >= 40 && test_cycle < 760 && (test_cycle - 40) % 120 < 70);
            3: sink_ready = test_cycle >= 3000 || ($urandom % 4) != 0;
            default: sink_ready = 1'b1;
        endcase
    end
    integer fails = 0;

    task automatic start_test;
        integer s;
        integer h;
        begin
            rst = 1'b1;
            repeat (3) @(posedge clk);
            #0.1;
            rst = 1'b0;
            mode_start = 1'b1;
            @(posedge clk);
            #0.1;
            mode_start = 1'b0;
            for (s = 0; s < FLITS; s = s + 1) begin
                for (h = 0; h < 2; h = h + 1) begin
                    corrupt[s][h]   = 0;
                    inner_gap[s][h] = 0;
                end
                truncate[s]    = 0;
                lose[s]        = 0;
                repeat_back[s] = 0;
            end
            occupancy    = 0;
            replay_from  = -1;
            retries_seen = 0;
            acked        = 0;
            sent_flits   = 0;
            out_count    = 0;
            exp_seq      = 0;
            exp_half     = 0;
            latency_min  = 1000;
            latency_max  = 0;
            flits_out    = 0;
            empty0_seen  = 0;
            empty1_seen  = 0;
            both_empty   = 0;
            crc_errors   = 0;
            half_gap     = 0;
            for (s = 0; s < 5; s = s + 1) begin
                counted[s]   = 0;
                delivered[s] = 0;
            end
            start_errors = errors;
            sink_mode    = 0;
            test_start   = cycle;
        end
    endtask

    task automatic finish_test(input [8*40-1:0] name);
        integer c;
        begin
            repeat (40) @(posedge clk);
            if (!bp_idle) begin
                $display("ERROR: bypass not idle at the end");
                $display("  expected %0d waiting %0d tries %0d link_failed %0d reserved %0d count %0d hold %0d held %0d in_flit %0d open %0d",
                         dut.expected, dut.waiting, dut.tries, dut.link_failed, dut.reserved, dut.count,
                         0, 0, dut.in_flit, dut.flit_open);
                errors = errors + 1;
            end
            if (exp_seq != FLITS || acked != FLITS) begin
                $display("ERROR: %0d flits delivered, %0d acknowledged of %0d", exp_seq, acked, FLITS);
                errors = errors + 1;
            end
            for (c = 0; c < 5; c = c + 1) begin
                if (counted[c] != delivered[c]) begin
                    $display("ERROR: class %0d counted %0d, delivered %0d", c, counted[c], delivered[c]);
                    errors = errors + 1;
                end
            end
            $display("%0s: %0s  sent %0d, out %0d, retries %0d, crc errors %0d, empty halves %0d/%0d, latency %0d..%0d, buffer peak %0d",
                     errors == start_errors ? "PASS" : "FAIL", name, sent_flits, flits_out,
                     retries_seen, crc_errors, empty0_seen, empty1_seen, latency_min, latency_max,
                     occupancy);
            if (errors != start_errors) begin
                fails = fails + 1;
            end
        end
    endtask

    initial begin
        make_flits();

        // Good flits back to back at full rate
        start_test();
        run_device(0, 2000);
        if (retries_seen != 0 || latency_min != LATENCY || latency_max != LATENCY) begin
            $display("ERROR: full rate with the sink ready must never refuse and keep latency %0d", LATENCY);
            errors = errors + 1;
        end
        finish_test("good flits at full rate");

        // Gaps between halves keep the latency
        start_test();
        half_gap = 3;
        run_device(0, 3000);
        if (retries_seen != 0 || latency_min != LATENCY || latency_max != LATENCY) begin
            $display("ERROR: gaps between halves changed the latency or caused a retry");
            errors = errors + 1;
        end
        finish_test("gap between halves");

        // Bad half 0
        start_test();
        corrupt[5][0] = 1;
        corrupt[20][0] = 2;
        run_device(0, 3000);
        // The second bad copy of flit 20 gets no immediate request; the
        // time-out repeats it
        if (retries_seen != 3 || crc_errors != 3 || empty0_seen != 0 || empty1_seen != 0) begin
            $display("ERROR: bad half 0 handling");
            errors = errors + 1;
        end
        if (latency_max != LATENCY) begin
            $display("ERROR: latency not constant");
            errors = errors + 1;
        end
        finish_test("bad half 0");

        // Bad half 1, then the replay; then a replay whose half 1 fails again,
        // which leaves with both halves empty. The latency stays fixed.
        start_test();
        corrupt[7][1] = 1;
        corrupt[30][1] = 2;
        run_device(0, 3000);
        if (retries_seen != 3 || empty0_seen != 3 || empty1_seen != 3 || both_empty != 1) begin
            $display("ERROR: bad half 1 handling (%0d retries, %0d/%0d empty halves, %0d empty flits)",
                     retries_seen, empty0_seen, empty1_seen, both_empty);
            errors = errors + 1;
        end
        if (latency_min != LATENCY || latency_max != LATENCY) begin
            $display("ERROR: latency not constant with a replayed half");
            errors = errors + 1;
        end
        finish_test("bad half 1 and replay");

        // Flit cut off after half 0 by the next first beat
        start_test();
        truncate[12] = 1;
        run_device(0, 3000);
        if (retries_seen != 1 || empty0_seen != 1 || empty1_seen != 1 || latency_min != LATENCY) begin
            $display("ERROR: truncated flit handling");
            errors = errors + 1;
        end
        finish_test("flit cut after half 0");

        // Cut inside half 1, and inside half 0
        start_test();
        cut_beats = 6;
        truncate[12] = 1;
        run_device(0, 3000);
        if (retries_seen != 1 || empty0_seen != 1 || empty1_seen != 1) begin
            $display("ERROR: flit cut inside half 1");
            errors = errors + 1;
        end
        finish_test("flit cut inside half 1");

        start_test();
        cut_beats = 2;
        truncate[12] = 1;
        run_device(0, 3000);
        if (retries_seen != 1 || empty0_seen != 0 || empty1_seen != 0) begin
            $display("ERROR: flit cut inside half 0");
            errors = errors + 1;
        end
        cut_beats = 4;
        finish_test("flit cut inside half 0");

        // A gap inside half 0, and inside half 1, makes that half bad
        start_test();
        inner_gap[9][0]  = 1;
        inner_gap[21][1] = 1;
        run_device(0, 3000);
        if (retries_seen != 2 || crc_errors != 2 || empty0_seen != 1 || empty1_seen != 1) begin
            $display("ERROR: gap inside a half (%0d retries, %0d crc errors)", retries_seen, crc_errors);
            errors = errors + 1;
        end
        finish_test("gap inside a half");

        // A lost flit: the next one is ahead of the expected number and
        // requests a retry. A duplicate behind it is dropped without one.
        start_test();
        lose[14] = 1;
        run_device(0, 3000);
        if (retries_seen != 1 || crc_errors != 0) begin
            $display("ERROR: flit ahead of the expected number (%0d retries, %0d crc errors)",
                     retries_seen, crc_errors);
            errors = errors + 1;
        end
        finish_test("lost flit");

        start_test();
        repeat_back[17] = 1;
        run_device(0, 3000);
        if (retries_seen != 0 || crc_errors != 0) begin
            $display("ERROR: duplicate flit behind the expected number (%0d retries)", retries_seen);
            errors = errors + 1;
        end
        finish_test("duplicate flit");

        // Link failure after the tries run out, then LINK_CLEAR
        start_test();
        cfg_timeout = 12'd50;
        cfg_tries   = 4'd2;
        corrupt[10][0] = 1000;
        run_device(0, 1200);
        if (!bp_link_failed || retries_seen != 2 || acked != 10) begin
            $display("ERROR: link failure (failed %0d, %0d retries, %0d acked)", bp_link_failed, retries_seen, acked);
            errors = errors + 1;
        end
        corrupt[10][0] = 0;
        @(posedge clk);
        #0.1;
        link_clear = 1'b1;
        @(posedge clk);
        #0.1;
        link_clear = 1'b0;
        if (bp_link_failed) begin
            $display("ERROR: LINK_CLEAR did not clear the failure");
            errors = errors + 1;
        end
        run_device(10, 2000);
        cfg_timeout = 12'd200;
        cfg_tries   = 4'd4;
        finish_test("link failure and LINK_CLEAR");

        // tx_ready low for 20 cycles during full-rate traffic
        start_test();
        sink_mode = 1;
        run_device(0, 4000);
        finish_test("tx_ready low for 20 cycles");

        // Long stalls: the admission rule refuses flits
        start_test();
        sink_mode = 2;
        run_device(0, 6000);
        if (retries_seen == 0) begin
            $display("ERROR: no flit was refused in the long stall");
            errors = errors + 1;
        end
        finish_test("admission refusal");

        // Random stalls
        start_test();
        sink_mode = 3;
        run_device(0, 8000);
        finish_test("random tx_ready");

        // Random errors, cuts and stalls together
        for (k = 0; k < 4; k = k + 1) begin
            start_test();
            sink_mode = 3;
            for (j = 1; j < FLITS; j = j + 1) begin
                corrupt[j][0] = ($urandom % 12) == 0;
                corrupt[j][1] = ($urandom % 8) == 0 ? 1 + $urandom % 2 : 0;
                truncate[j]   = ($urandom % 16) == 0;
            end
            cut_beats = 2 + 2 * ($urandom % 3);
            run_device(0, 12000);
            finish_test("random errors, cuts and stalls");
        end
        cut_beats = 4;

        if (fails == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d failing tests", fails);
            $fatal(1, "fcvt_bypass_tb failed");
        end
        $finish;
    end

endmodule
