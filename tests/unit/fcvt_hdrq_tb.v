// ==========================================================================
// fcvt_hdrq_tb.v : unit testbench of one header queue
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_hdrq_tb;

    parameter CLASS = 2;
    parameter LANES = 3;

    localparam WIDTH = (CLASS == 2) ? 64 : 32;

    // head, tail and macro
    localparam CAPACITY = 8 + 16 + 64;

    reg                  clk = 1'b0;
    reg                  rst = 1'b1;
    reg  [3:0]           wr_count = 4'd0;
    reg  [LANES*64-1:0]  wr_word = {LANES*64{1'b0}};
    reg  [3:0]           pop = 4'd0;
    reg                  bist_start = 1'b0;

    wire [3:0]           space;
    wire [3:0]           hd_count;
    wire [2:0]           hd_rdptr;
    wire [511:0]         hd_mem;
    wire [3:0]           ret_count;
    wire                 bist_done;
    wire                 bist_fail;

    always #0.5 clk = ~clk;

    fcvt_hdrq #(
        .CLASS (CLASS),
        .LANES (LANES)
    ) dut (
        .sw_clk     (clk),
        .sw_rst     (rst),
        .wr_count   (wr_count),
        .wr_word    (wr_word),
        .space      (space),
        .hd_count   (hd_count),
        .hd_rdptr   (hd_rdptr),
        .hd_mem     (hd_mem),
        .pop        (pop),
        .ret_count  (ret_count),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail)
    );

    // Word n of the stream
    function [63:0] word_of;
        input integer n;
        reg [31:0] low;
        begin
            low     = n * 32'h9E3779B1 + 32'h1234;
            word_of = (WIDTH == 64) ? {~low ^ n, low} : {32'd0, low};
        end
    endfunction

    function [63:0] head_entry;
        input integer index;
        begin
            head_entry = hd_mem[64*index +: 64];
        end
    endfunction

    // ----------------------------------------------------------------------
    // Writer: as the unpacker, the write of a cycle and of the next stay
    // within the space shown in the first of the two
    // ----------------------------------------------------------------------

    integer    written = 0;
    integer    write_mode = 1;
    integer    pop_mode = 1;
    reg [3:0]  prev_space = 4'd0;
    integer    group_waits = 0;
    reg [3:0]  prev_count = 4'd0;

    always @(negedge clk) begin : b_writer
        integer k;
        integer want;
        integer allowed;
        if (rst) begin
            wr_count = 4'd0;
        end else begin
            allowed = prev_space - prev_count;
            if (allowed > LANES) begin
                allowed = LANES;
            end
            if (allowed < 0) begin
                allowed = 0;
            end
            // mode 3 writes whole groups only, as the unpacker does
            if (write_mode == 3 && allowed < LANES) begin
                allowed     = 0;
                group_waits = group_waits + 1;
            end
            want = (write_mode == 0) ? 0 : (write_mode == 1) ? {$random} % (LANES + 1) : LANES;
            if (({$random} % 3) == 0 && write_mode == 1) begin
                want = 0;
            end
            if (want > allowed) begin
                want = allowed;
            end
            wr_count = want;
            for (k = 0; k < LANES; k = k + 1) begin
                wr_word[64*k +: 64] = (k < want) ? word_of(written + k) : {$random, $random};
            end
            written = written + want;
            prev_count = wr_count;
            prev_space = space;
        end
    end

    // ----------------------------------------------------------------------
    // Reader: pops up to hd_count and checks order, also one cycle later
    // ----------------------------------------------------------------------

    integer    taken = 0;
    integer    errors = 0;
    integer    cycle = 0;
    integer    macro_writes = 0;
    integer    macro_reads = 0;
    integer    empty_writes = 0;
    reg        was_empty = 1'b0;
    integer    stuck = 0;
    reg [3:0]  expected_ret = 4'd0;

    // Mode 4 pops as the packer does: what the head showed in the cycle
    // before, less the pop of that cycle
    reg [3:0]  last_hd = 4'd0;
    reg [3:0]  last_pop = 4'd0;

    always @(negedge clk) begin : b_popper
        integer want;
        if (rst || pop_mode == 0) begin
            pop = 4'd0;
        end else begin
            want = (pop_mode == 2) ? 8 : (pop_mode == 3) ? 1 + {$random} % 8 : {$random} % 9;
            if (pop_mode == 1 && ({$random} % 4) == 0) begin
                want = 0;
            end
            if (pop_mode == 4) begin
                want = last_hd - last_pop;
            end
            pop = (want > hd_count) ? hd_count : want;
        end
        last_hd  = hd_count;
        last_pop = pop;
    end

    always @(posedge clk) begin : b_check
        integer k;
        cycle = cycle + 1;
        if (!rst) begin
            if (hd_count > 4'd8 || pop > hd_count) begin
                $display("ERROR cycle %0d: head count %0d pop %0d", cycle, hd_count, pop);
                errors = errors + 1;
            end
            for (k = 0; k < pop; k = k + 1) begin
                if (head_entry((hd_rdptr + k) % 8) != word_of(taken + k)) begin
                    $display("ERROR cycle %0d: word %0d is %h, expected %h", cycle, taken + k,
                             head_entry((hd_rdptr + k) % 8), word_of(taken + k));
                    errors = errors + 1;
                end
            end
            if (ret_count != expected_ret) begin
                $display("ERROR cycle %0d: credit return %0d, expected %0d", cycle, ret_count, expected_ret);
                errors = errors + 1;
            end
            if (was_empty && hd_count == 4'd0) begin
                $display("ERROR cycle %0d: word written into an empty queue not at the head", cycle);
                errors = errors + 1;
            end
            was_empty = (wr_count != 4'd0) && (hd_count == 4'd0) && (dut.tail_cnt == 4'd0)
                        && (dut.macro_cnt == 7'd0) && !dut.read_pend;
            if (was_empty) begin
                empty_writes = empty_writes + 1;
            end
            expected_ret = ((CLASS == 1) || (CLASS == 4)) ? 4'd0 : pop;
            stuck        = (hd_count == 4'd8 && pop == 4'd0) ? stuck + 1 : 0;
            taken      = taken + pop;
            if (dut.spill) begin
                macro_writes = macro_writes + 1;
                if (dut.macro_cnt == 7'd0
                    && (dut.tail_cnt <= dut.TAIL_DEPTH - LANES || hd_count - pop != 8 || stuck < 8)) begin
                    $display("ERROR cycle %0d: spill into an empty macro from a tail of %0d words, head %0d",
                             cycle, dut.tail_cnt, hd_count - pop);
                    errors = errors + 1;
                end
            end
            if (dut.macro_cnt != 7'd0 && dut.tail_cnt != 4'd0 && !dut.spill && dut.macro_cnt != 7'd64) begin
                $display("ERROR cycle %0d: tail of %0d words held while the macro holds %0d",
                         cycle, dut.tail_cnt, dut.macro_cnt);
                errors = errors + 1;
            end
            // The counts from the sum of registers equal the moves made
            if (dut.head_cnt_next !== dut.head_cnt + dut.head_written - pop
                || dut.tail_cnt_next !== dut.tail_cnt - dut.drain_count - dut.spill + dut.tail_count) begin
                $display("ERROR cycle %0d: next counts %0d/%0d differ from the moves", cycle,
                         dut.head_cnt_next, dut.tail_cnt_next);
                errors = errors + 1;
            end
            if (dut.macro_read) begin
                macro_reads = macro_reads + 1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    task settle;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while (taken != written && wait_cycles < 2000) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (taken != written) begin
                $display("ERROR queue did not drain: %0d of %0d taken", taken, written);
                errors = errors + 1;
            end
        end
    endtask

    // Fill a queue that is never popped, first with PRIMED words in any
    // count, then in whole groups, and drain it
    task stall_fill;
        input integer primed;
        integer start;
        integer held;
        begin
            start      = written;
            pop_mode   = 0;
            write_mode = 1;
            while (written - start < primed) begin
                @(negedge clk);
            end
            write_mode = 3;
            repeat (400) @(negedge clk);
            write_mode = 0;
            repeat (4) @(negedge clk);
            held = written - taken;
            $display("INFO stalled class, %0d words primed: %0d words held, space %0d", primed, held, space);
            if (held < CAPACITY - (LANES - 1)) begin
                $display("ERROR stalled class took %0d words, below the capacity of %0d", held, CAPACITY);
                errors = errors + 1;
            end
            pop_mode = 2;
            settle;
        end
    endtask

    integer n;
    integer spill_writes;
    integer gap_waits;
    integer long_waits = 0;

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // Free flow, then stalls at full rate that the head and tail can
        // absorb, counting the LANES words that stand in the head anyway
        write_mode = 1;
        pop_mode   = 3;
        repeat (2000) @(negedge clk);
        for (n = 0; n < 40; n = n + 1) begin
            write_mode = 2;
            pop_mode   = 0;
            repeat (15 / LANES - 1) @(negedge clk);
            pop_mode   = 2;
            repeat (12) @(negedge clk);
        end
        write_mode = 0;
        pop_mode   = 2;
        settle;
        // The same with whole groups, as the unpacker writes, and pop gaps
        // of up to six cycles
        for (n = 0; n < 40; n = n + 1) begin
            write_mode = 3;
            pop_mode   = 0;
            repeat (1 + n % 6) @(negedge clk);
            pop_mode   = 2;
            repeat (12) @(negedge clk);
        end
        write_mode = 0;
        pop_mode   = 2;
        settle;

        // Steady whole-group writes at LANES words a cycle, popped as the
        // packer pops, with pop gaps of 4, 5 and 6 cycles: no spill, and at
        // LANES = 3 no wait of the writer in a gap of 4 cycles
        for (n = 0; n < 30; n = n + 1) begin
            write_mode = 3;
            pop_mode   = 4;
            repeat (24) @(negedge clk);
            gap_waits  = group_waits;
            pop_mode   = 0;
            repeat (4 + n % 3) @(negedge clk);
            pop_mode   = 4;
            repeat (30) @(negedge clk);
            // the design's LANES of 3 gives 12 words a gap, which head and
            // tail must absorb; at 4 words a cycle the gap only may not spill
            if (LANES <= 3 && n % 3 == 0 && group_waits != gap_waits) begin
                $display("ERROR a 4-cycle pop gap made the writer wait %0d cycles", group_waits - gap_waits);
                errors = errors + 1;
            end
            if (n % 3 != 0) begin
                long_waits = long_waits + group_waits - gap_waits;
            end
        end
        write_mode = 0;
        pop_mode   = 2;
        settle;
        $display("INFO 5- and 6-cycle pop gaps: %0d cycles of writer wait", long_waits);
        $display("INFO free flow and short stalls: %0d words, %0d macro writes, %0d writes into an empty queue",
                 written, macro_writes, empty_writes);
        if (macro_writes != 0) begin
            $display("ERROR a short stall used the macro");
            errors = errors + 1;
        end

        // Long stalls at full rate spill into the macro and back
        for (n = 0; n < 6; n = n + 1) begin
            write_mode = 2;
            pop_mode   = 0;
            repeat (30 + 40*n) @(negedge clk);
            pop_mode   = 1;
            repeat (200) @(negedge clk);
            write_mode = 1;
            repeat (200) @(negedge clk);
        end
        write_mode = 0;
        pop_mode   = 2;
        settle;
        spill_writes = macro_writes;
        $display("INFO spill: %0d words, %0d macro writes, %0d macro reads", written, macro_writes, macro_reads);
        if (macro_writes == 0 || macro_reads != macro_writes || dut.macro_cnt != 7'd0) begin
            $display("ERROR spill did not pass through the macro and back");
            errors = errors + 1;
        end

        // Random flow with random stalls, then free flow again
        write_mode = 1;
        pop_mode   = 1;
        repeat (3000) @(negedge clk);
        write_mode = 0;
        pop_mode   = 2;
        settle;
        spill_writes = macro_writes;
        write_mode = 1;
        pop_mode   = 3;
        repeat (1000) @(negedge clk);
        write_mode = 0;
        settle;
        $display("INFO all phases: %0d words, %0d macro writes", written, macro_writes);
        if (macro_writes != spill_writes) begin
            $display("ERROR free flow after the spill used the macro");
            errors = errors + 1;
        end

        // Stalled class written in whole groups, from empty and with the
        // macro in use: the queue must take words up to its capacity
        stall_fill(0);
        stall_fill(20);

        // Memory BIST on the idle queue's macro
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        n = 0;
        while (!bist_done && n < 20000) begin
            @(negedge clk);
            n = n + 1;
        end
        $display("INFO BIST done %0d fail %0d after %0d cycles", bist_done, bist_fail, n);
        if (!bist_done || bist_fail) begin
            $display("ERROR BIST of the macro did not pass");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("INFO CLASS=%0d LANES=%0d", CLASS, LANES);
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: CLASS=%0d LANES=%0d, %0d errors", CLASS, LANES, errors);
            $fatal(1, "fcvt_hdrq_tb failed");
        end
        $finish;
    end

endmodule
