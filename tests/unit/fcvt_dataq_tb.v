// ==========================================================================
// fcvt_dataq_tb.v : unit testbench of the data line queue
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_dataq_tb;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg  [1:0]   ud_valid = 2'b00;
    reg  [1:0]   ud_class = 2'b00;
    reg  [255:0] ud_chunk = 256'd0;
    reg          pk_claim_valid = 1'b0;
    reg          pk_claim_class = 1'b0;
    reg  [1:0]   pk_claim_count = 2'd0;
    reg  [1:0]   pk_take = 2'd0;
    reg          bist_start = 1'b0;

    wire [11:0]  dq_lines;
    wire [1:0]   dq_win_count;
    wire [255:0] dq_win_chunk;
    wire [1:0]   ret_line;
    wire [3:0]   bist_done;
    wire [3:0]   bist_fail;

    always #0.5 clk = ~clk;

    fcvt_dataq dut (
        .sw_clk         (clk),
        .sw_rst         (rst),
        .ud_valid       (ud_valid),
        .ud_class       (ud_class),
        .ud_chunk       (ud_chunk),
        .dq_lines       (dq_lines),
        .pk_claim_valid (pk_claim_valid),
        .pk_claim_class (pk_claim_class),
        .pk_claim_count (pk_claim_count),
        .dq_win_count   (dq_win_count),
        .dq_win_chunk   (dq_win_chunk),
        .pk_take        (pk_take),
        .ret_line       (ret_line),
        .bist_start     (bist_start),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    // Chunk j of line n
    function [127:0] chunk_of;
        input integer line;
        input integer j;
        begin
            chunk_of = {line[15:0], j[7:0], 8'hA5, line * 32'h9E3779B1, ~line, line ^ 32'h5A5A0000};
        end
    endfunction

    // ----------------------------------------------------------------------
    // Source: lines in header order, chunks in order, two a cycle at most
    // ----------------------------------------------------------------------

    reg     line_part  [0:8191];
    integer lines      = 0;
    integer next_chunk = 0;
    integer outstanding [0:1];
    integer source_mode = 1;
    integer errors = 0;

    always @(negedge clk) begin : b_source
        integer k;
        integer want;
        integer p;
        ud_valid = 2'b00;
        if (!rst) begin
            want = (source_mode == 2) ? 2 : {$random} % 3;
            if (source_mode == 0) begin
                want = 0;
            end
            for (k = 0; k < want; k = k + 1) begin
                // A new line is started only with a credit for its part
                if (next_chunk % 4 == 0 && next_chunk / 4 == lines) begin
                    p = {$random} % 2;
                    if (outstanding[p] >= 32) begin
                        p = 1 - p;
                    end
                    if (outstanding[p] < 32) begin
                        line_part[lines] = p;
                        outstanding[p]   = outstanding[p] + 1;
                        lines            = lines + 1;
                    end
                end
                if (next_chunk / 4 < lines) begin
                    ud_valid[k]            = 1'b1;
                    ud_class[k]            = line_part[next_chunk / 4];
                    ud_chunk[128*k +: 128] = chunk_of(next_chunk / 4, next_chunk % 4);
                    next_chunk             = next_chunk + 1;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Packer model: claims complete lines and takes the window
    // ----------------------------------------------------------------------

    integer part_lines  [0:1][0:8191];
    integer part_count  [0:1];
    integer part_claimed [0:1];
    integer stream      [0:65535];
    integer stream_fill = 0;
    integer taken       = 0;
    integer returned    [0:1];
    integer take_mode   = 1;
    integer claim_mode  = 1;
    integer cycle       = 0;
    integer take_cycles = 0;

    always @(posedge clk) begin : b_record
        integer n;
        integer p;
        cycle = cycle + 1;
        if (!rst) begin
            // Lines complete in order within a part
            for (n = 0; n < 2; n = n + 1) begin
                if (ud_valid[n] && ud_chunk[128*n + 104 +: 8] == 8'd3) begin
                    p = ud_class[n];
                    part_lines[p][part_count[p]] = ud_chunk[128*n + 112 +: 16];
                    part_count[p] = part_count[p] + 1;
                end
            end
            for (p = 0; p < 2; p = p + 1) begin
                if (ret_line[p]) begin
                    returned[p]    = returned[p] + 1;
                    outstanding[p] = outstanding[p] - 1;
                end
            end
            if (pk_take != 2'd0) begin
                take_cycles = take_cycles + 1;
            end
            for (n = 0; n < pk_take; n = n + 1) begin
                if (taken >= stream_fill * 4) begin
                    $display("ERROR cycle %0d: chunk taken beyond the claims", cycle);
                    errors = errors + 1;
                end else if (dq_win_chunk[128*n +: 128] != chunk_of(stream[taken / 4], taken % 4)) begin
                    $display("ERROR cycle %0d: chunk %0d of line %0d wrong", cycle, taken % 4, stream[taken / 4]);
                    errors = errors + 1;
                end
                taken = taken + 1;
            end
            if (pk_claim_valid) begin
                for (n = 0; n < pk_claim_count; n = n + 1) begin
                    p = pk_claim_class;
                    stream[stream_fill] = part_lines[p][part_claimed[p]];
                    part_claimed[p]     = part_claimed[p] + 1;
                    stream_fill         = stream_fill + 1;
                end
            end
        end
    end

    always @(negedge clk) begin : b_packer
        integer p;
        integer have;
        integer want;
        pk_claim_valid = 1'b0;
        pk_take        = 2'd0;
        if (!rst) begin
            p    = {$random} % 2;
            have = dq_lines[6*p +: 6];
            if (have != 0 && claim_mode != 0 && ({$random} % 2 == 0 || claim_mode == 2)) begin
                pk_claim_valid = 1'b1;
                pk_claim_class = p;
                pk_claim_count = (have >= 2 && {$random} % 2 == 0) ? 2'd2 : 2'd1;
            end
            want = (take_mode == 2) ? 2 : (take_mode == 3) ? {$random} % 2 : {$random} % 3;
            if (take_mode == 0) begin
                want = 0;
            end
            pk_take = (want > dq_win_count) ? dq_win_count : want;
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    integer start_cycle;
    integer start_taken;

    initial begin
        outstanding[0]  = 0;
        outstanding[1]  = 0;
        part_count[0]   = 0;
        part_count[1]   = 0;
        part_claimed[0] = 0;
        part_claimed[1] = 0;
        returned[0]     = 0;
        returned[1]     = 0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Random traffic, with stretches where the packer stops taking
        repeat (4000) begin
            @(negedge clk);
            if (cycle % 500 < 60) begin
                take_mode = 0;
            end else begin
                take_mode = 1;
            end
        end

        // Lines one at a time, so that claims meet an empty claim FIFO, and
        // single-chunk takes, so that a line's last chunk is read alone
        repeat (40) begin
            source_mode = 1;
            repeat (3 + {$random} % 4) @(negedge clk);
            source_mode = 0;
            repeat (12) @(negedge clk);
        end
        take_mode = 3;
        repeat (3000) @(negedge clk);
        take_mode = 1;

        // Both sides at full rate
        source_mode = 2;
        claim_mode  = 2;
        take_mode   = 2;
        repeat (200) @(negedge clk);
        start_cycle = cycle;
        start_taken = taken;
        repeat (1000) @(negedge clk);
        $display("INFO full rate: %0d chunks in %0d cycles", taken - start_taken, cycle - start_cycle);
        if (taken - start_taken < 2 * 1000 - 40) begin
            $display("ERROR window slower than two chunks a cycle");
            errors = errors + 1;
        end

        // Drain
        source_mode = 0;
        repeat (400) @(negedge clk);
        $display("INFO %0d lines, %0d chunks taken, %0d and %0d lines returned",
                 lines, taken, returned[0], returned[1]);
        if (taken != 4 * lines || returned[0] + returned[1] != lines || dq_lines != 12'd0) begin
            $display("ERROR queue did not drain: %0d chunks of %0d, lines left %h", taken, 4 * lines, dq_lines);
            errors = errors + 1;
        end

        // Memory BIST on the idle queue's four macros
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        start_cycle = 0;
        while (bist_done != 4'hF && start_cycle < 40000) begin
            @(negedge clk);
            start_cycle = start_cycle + 1;
        end
        $display("INFO BIST done %b fail %b after %0d cycles", bist_done, bist_fail, start_cycle);
        if (bist_done != 4'hF || bist_fail != 4'h0) begin
            $display("ERROR BIST of the macros did not pass");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_dataq_tb failed");
        end
        $finish;
    end

endmodule
