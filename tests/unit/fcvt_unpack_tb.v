// ==========================================================================
// fcvt_unpack_tb.v : unit testbench of the flit buffer and unpacker
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_unpack_tb;

    parameter LANES = 3;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          ck_valid = 1'b0;
    reg  [527:0] ck_flit = 528'd0;
    reg  [19:0]  hq_space = 20'd0;

    wire         fb_space;
    wire         fb_valid;
    wire [527:0] fb_flit;
    wire         up_done;
    wire [19:0]  uq_count;
    wire [5*LANES*64-1:0] uq_word;
    wire [1:0]   ud_valid;
    wire [1:0]   ud_class;
    wire [255:0] ud_chunk;

    always #0.5 clk = ~clk;

    fcvt_flitbuf u_flitbuf (
        .sw_clk   (clk),
        .sw_rst   (rst),
        .ck_valid (ck_valid),
        .ck_flit  (ck_flit),
        .fb_space (fb_space),
        .fb_valid (fb_valid),
        .fb_flit  (fb_flit),
        .up_done  (up_done)
    );

    fcvt_unpack #(
        .LANES (LANES)
    ) dut (
        .sw_clk   (clk),
        .sw_rst   (rst),
        .fb_valid (fb_valid),
        .fb_flit  (fb_flit),
        .up_done  (up_done),
        .hq_space (hq_space),
        .uq_count (uq_count),
        .uq_word  (uq_word),
        .ud_valid (ud_valid),
        .ud_class (ud_class),
        .ud_chunk (ud_chunk)
    );

    // ----------------------------------------------------------------------
    // Reference decode
    // ----------------------------------------------------------------------

    reg [63:0]  exp_word   [0:4][0:16383];
    integer     exp_words  [0:4];
    integer     got_words  [0:4];
    reg [127:0] exp_chunk  [0:16383];
    reg         exp_class  [0:16383];
    integer     exp_chunks = 0;
    integer     got_chunks = 0;

    reg         owed       [0:1023];
    integer     owed_head = 0;
    integer     owed_tail = 0;
    integer     owed_fill = 0;
    integer     errors = 0;
    integer     flit_messages;

    task reference;
        input [527:0] flit;
        integer s;
        integer i;
        integer c;
        reg [1:0] format;
        reg [2:0] tag;
        begin
            flit_messages = 0;
            for (s = 0; s < 4; s = s + 1) begin
                format = flit[512 + 2*s + 2 +: 2];
                if (format == 2'd1) begin
                    i = 0;
                    while (i < 4) begin
                        tag = flit[32*(4*s + i) +: 3];
                        if (tag >= 3'd1 && tag <= 3'd5) begin
                            c = tag - 1;
                            if (tag == 3'd3) begin
                                if (i < 3) begin
                                    exp_word[c][exp_words[c]] = flit[32*(4*s + i) +: 64];
                                    exp_words[c] = exp_words[c] + 1;
                                    flit_messages = flit_messages + 1;
                                end
                                i = i + 2;
                            end else begin
                                exp_word[c][exp_words[c]] = {32'd0, flit[32*(4*s + i) +: 32]};
                                exp_words[c] = exp_words[c] + 1;
                                flit_messages = flit_messages + 1;
                                if (tag == 3'd2 || tag == 3'd5) begin
                                    owed[owed_tail % 1024] = tag == 3'd5;
                                    owed_tail = owed_tail + 1;
                                end
                                i = i + 1;
                            end
                        end else begin
                            i = i + 1;
                        end
                    end
                end else if (format == 2'd2) begin
                    if (owed_tail != owed_head) begin
                        exp_chunk[exp_chunks] = flit[128*s +: 128];
                        exp_class[exp_chunks] = owed[owed_head % 1024];
                        exp_chunks = exp_chunks + 1;
                        owed_fill = owed_fill + 1;
                        if (owed_fill == 4) begin
                            owed_fill = 0;
                            owed_head = owed_head + 1;
                        end
                    end
                end
            end
        end
    endtask

    function integer messages_of;
        input [527:0] flit;
        integer s;
        integer i;
        reg [2:0] tag;
        begin
            messages_of = 0;
            for (s = 0; s < 4; s = s + 1) begin
                if (flit[512 + 2*s + 2 +: 2] == 2'd1) begin
                    i = 0;
                    while (i < 4) begin
                        tag = flit[32*(4*s + i) +: 3];
                        if (tag == 3'd3) begin
                            messages_of = messages_of + ((i < 3) ? 1 : 0);
                            i = i + 2;
                        end else begin
                            messages_of = messages_of + ((tag >= 3'd1 && tag <= 3'd5) ? 1 : 0);
                            i = i + 1;
                        end
                    end
                end
            end
        end
    endfunction

    // ----------------------------------------------------------------------
    // Flit generator
    // ----------------------------------------------------------------------

    // Data headers are left out once owed_limit lines are owed, as the
    // device's credits would. Small limits keep the owed FIFO nearly empty.
    integer owed_limit = 40;

    task make_flit;
        input integer style;
        output [527:0] flit;
        integer s;
        integer u;
        reg [2:0] tag;
        reg [1:0] format;
        integer new_lines;
        begin
            new_lines = 0;
            for (u = 0; u < 16; u = u + 1) begin
                flit[32*u +: 32] = $random;
            end
            flit[527:512] = {$random} % 65536;
            flit[513:512] = 2'd1;
            for (s = 0; s < 4; s = s + 1) begin
                case ({$random} % 20)
                    0, 1, 2:                   format = 2'd0;
                    3, 4, 5, 6, 7, 8, 9:       format = 2'd1;
                    10, 11, 12, 13, 14, 15, 16, 17: format = 2'd2;
                    default:                   format = 2'd3;
                endcase
                if (style == 1) begin
                    format = 2'd1;
                end
                flit[512 + 2*s + 2 +: 2] = format;
                for (u = 4*s; u < 4*s + 4; u = u + 1) begin
                    tag = {$random} % 8;
                    if (style == 1) begin
                        tag = (u % 2 == 0) ? 3'd1 : 3'd4;
                    end
                    if ((tag == 3'd2 || tag == 3'd5) && (owed_tail - owed_head + new_lines >= owed_limit)) begin
                        tag = 3'd4;
                    end
                    if ((format == 2'd1) && (tag == 3'd2 || tag == 3'd5)) begin
                        new_lines = new_lines + 1;
                    end
                    flit[32*u +: 3] = tag;
                end
            end
        end
    endtask

    // Flit of given slot formats, with one tag in unit 0 of each header slot
    task make_directed;
        input [7:0]  formats;
        input [11:0] tags;
        output [527:0] flit;
        integer u;
        begin
            for (u = 0; u < 16; u = u + 1) begin
                flit[32*u +: 32] = $random;
                flit[32*u +: 3]  = (u % 4 == 0) ? tags[3*(u / 4) +: 3] : 3'd0;
            end
            flit[527:512] = {6'd0, formats, 2'd1};
        end
    endtask

    // ----------------------------------------------------------------------
    // Sender: decides on fb_space and sends in the next cycle, at most one
    // flit every two cycles
    // ----------------------------------------------------------------------

    integer sent = 0;

    task send;
        input [527:0] flit;
        begin
            while (!fb_space) begin
                @(negedge clk);
            end
            @(negedge clk);
            ck_valid = 1'b1;
            ck_flit  = flit;
            reference(flit);
            sent = sent + 1;
            @(negedge clk);
            ck_valid = 1'b0;
        end
    endtask

    // ----------------------------------------------------------------------
    // Monitor
    // ----------------------------------------------------------------------

    integer    cycle = 0;
    integer    dones = 0;
    integer    refusals = 0;
    integer    stalls = 0;
    integer    space_mode = 0;
    integer    fill_max = 0;
    reg [19:0] last_count = 20'd0;
    reg [19:0] last_space = 20'd0;

    always @(posedge clk) begin : b_monitor
        integer c;
        integer k;
        cycle = cycle + 1;
        if (!rst) begin
            if (up_done) begin
                dones = dones + 1;
            end
            if (dut.messages_left && dut.stall) begin
                stalls = stalls + 1;
            end
            if (!fb_space) begin
                refusals = refusals + 1;
            end
            if (u_flitbuf.count > fill_max) begin
                fill_max = u_flitbuf.count;
            end
            if (ck_valid && u_flitbuf.count == 3'd4 && !up_done) begin
                $display("ERROR cycle %0d: flit buffer overrun", cycle);
                errors = errors + 1;
            end
            for (c = 0; c < 5; c = c + 1) begin
                if (uq_count[4*c +: 4] > LANES) begin
                    $display("ERROR cycle %0d: class %0d count %0d", cycle, c, uq_count[4*c +: 4]);
                    errors = errors + 1;
                end
                if (uq_count[4*c +: 4] != 4'd0
                    && last_count[4*c +: 4] + uq_count[4*c +: 4] > last_space[4*c +: 4]) begin
                    $display("ERROR cycle %0d: class %0d writes %0d + %0d against space %0d", cycle, c,
                             last_count[4*c +: 4], uq_count[4*c +: 4], last_space[4*c +: 4]);
                    errors = errors + 1;
                end
                for (k = 0; k < uq_count[4*c +: 4]; k = k + 1) begin
                    if (got_words[c] >= exp_words[c]) begin
                        $display("ERROR cycle %0d: class %0d word beyond the expected %0d", cycle, c,
                                 exp_words[c]);
                        errors = errors + 1;
                    end else if (uq_word[64*(c*LANES + k) +: 64] != exp_word[c][got_words[c]]) begin
                        $display("ERROR cycle %0d: class %0d word %0d is %h, expected %h", cycle, c,
                                 got_words[c], uq_word[64*(c*LANES + k) +: 64], exp_word[c][got_words[c]]);
                        errors = errors + 1;
                    end
                    got_words[c] = got_words[c] + 1;
                end
            end
            if (ud_valid[1] && !ud_valid[0]) begin
                $display("ERROR cycle %0d: chunk 1 without chunk 0", cycle);
                errors = errors + 1;
            end
            for (k = 0; k < 2; k = k + 1) begin
                if (ud_valid[k]) begin
                    if (got_chunks >= exp_chunks) begin
                        $display("ERROR cycle %0d: chunk beyond the expected %0d", cycle, exp_chunks);
                        errors = errors + 1;
                    end else if (ud_chunk[128*k +: 128] != exp_chunk[got_chunks]
                                 || ud_class[k] != exp_class[got_chunks]) begin
                        $display("ERROR cycle %0d: chunk %0d class %0d data %h, expected class %0d data %h",
                                 cycle, got_chunks, ud_class[k], ud_chunk[128*k +: 32],
                                 exp_class[got_chunks], exp_chunk[got_chunks][31:0]);
                        errors = errors + 1;
                    end
                    got_chunks = got_chunks + 1;
                end
            end
            last_count = uq_count;
            last_space = hq_space;
        end
    end

    // Space each cycle, as a registered input
    always @(posedge clk) begin : b_space
        integer c;
        for (c = 0; c < 5; c = c + 1) begin
            if (space_mode == 0) begin
                hq_space[4*c +: 4] <= 4'd15;
            end else if (space_mode == 2) begin
                hq_space[4*c +: 4] <= 4'd0;
            end else begin
                hq_space[4*c +: 4] <= (({$random} % 4) == 0) ? 4'd0 : {$random} % 16;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    task drain;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while ((fb_valid || dut.r_valid) && wait_cycles < 1000) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            repeat (4) @(negedge clk);
        end
    endtask

    task check_totals;
        input [255:0] label;
        integer c;
        begin
            for (c = 0; c < 5; c = c + 1) begin
                if (got_words[c] != exp_words[c]) begin
                    $display("ERROR %0s: class %0d gave %0d words of %0d", label, c, got_words[c], exp_words[c]);
                    errors = errors + 1;
                end
            end
            if (got_chunks != exp_chunks) begin
                $display("ERROR %0s: %0d chunks of %0d", label, got_chunks, exp_chunks);
                errors = errors + 1;
            end
        end
    endtask

    integer n;
    integer c;
    integer start_cycle;
    integer start_dones;
    integer light;
    integer low_owed = 0;
    reg [527:0] flit;

    initial begin
        for (c = 0; c < 5; c = c + 1) begin
            exp_words[c] = 0;
            got_words[c] = 0;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        // Random flits against random queue space
        space_mode = 1;
        for (n = 0; n < 3000; n = n + 1) begin
            if (n % 100 == 0) begin
                case ({$random} % 8)
                    0, 1:    owed_limit = 1;
                    2, 3:    owed_limit = 2;
                    4, 5, 6: owed_limit = 3;
                    default: owed_limit = 40;
                endcase
            end
            if (owed_tail - owed_head < 2) begin
                low_owed = low_owed + 1;
            end
            make_flit(0, flit);
            send(flit);
        end
        space_mode = 0;
        drain;
        check_totals("random");
        $display("INFO random flits: words %0d %0d %0d %0d %0d, chunks %0d, stalled cycles %0d, flits with under two lines owed %0d",
                 exp_words[0], exp_words[1], exp_words[2], exp_words[3], exp_words[4], exp_chunks, stalls, low_owed);

        // One line owed, part filled: a flit whose chunks complete it and
        // go on to a new header's line, then one whose last chunk finds no
        // line owed
        while (owed_tail != owed_head || owed_fill != 0) begin
            make_directed(8'b10_10_10_10, 12'd0, flit);
            send(flit);
        end
        for (n = 0; n < 8; n = n + 1) begin
            make_directed(8'b00_10_10_01, (n % 2 == 0) ? 12'o0002 : 12'o0005, flit);
            send(flit);
            make_directed(8'b10_10_10_01, (n % 2 == 0) ? 12'o0005 : 12'o0002, flit);
            send(flit);
            make_directed(8'b10_10_10_10, 12'd0, flit);
            send(flit);
            while (owed_tail != owed_head || owed_fill != 0) begin
                make_directed(8'b10_10_10_10, 12'd0, flit);
                send(flit);
            end
        end
        drain;
        check_totals("one line owed");

        // Light flits at one every two cycles
        start_cycle = cycle;
        start_dones = dones;
        refusals    = 0;
        light       = 0;
        while (light < 400) begin
            make_flit(0, flit);
            if (messages_of(flit) <= 2*LANES) begin
                send(flit);
                light = light + 1;
            end
        end
        drain;
        check_totals("light");
        $display("INFO light flits: %0d in %0d cycles, %0d cycles without fb_space",
                 dones - start_dones, cycle - start_cycle, refusals);
        if (refusals != 0 || cycle - start_cycle > 2*light + 16) begin
            $display("ERROR light flits slower than one every two cycles");
            errors = errors + 1;
        end

        // Dense flits of sixteen messages
        start_cycle = cycle;
        start_dones = dones;
        for (n = 0; n < 100; n = n + 1) begin
            make_flit(1, flit);
            send(flit);
        end
        drain;
        check_totals("dense");
        $display("INFO dense flits: %0d in %0d cycles", dones - start_dones, cycle - start_cycle);
        if (cycle - start_cycle > 100*((16 + LANES - 1) / LANES) + 16) begin
            $display("ERROR dense flits slower than one cycle per %0d messages", LANES);
            errors = errors + 1;
        end

        // Unpacker stalled by the queues: the flit buffer fills all four
        // entries and never overruns
        space_mode = 2;
        fill_max   = 0;
        for (n = 0; n < 30; n = n + 1) begin
            if (fb_space) begin
                make_flit(1, flit);
                send(flit);
            end else begin
                @(negedge clk);
            end
        end
        $display("INFO stalled unpacker: %0d flits held at most", fill_max);
        if (fill_max != 4) begin
            $display("ERROR the flit buffer held at most %0d flits while the unpacker stalled", fill_max);
            errors = errors + 1;
        end
        space_mode = 0;
        drain;
        check_totals("stalled unpacker");

        if (errors == 0) begin
            $display("INFO LANES=%0d", LANES);
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: LANES=%0d, %0d errors", LANES, errors);
            $fatal(1, "fcvt_unpack_tb failed");
        end
        $finish;
    end

endmodule
