// ==========================================================================
// fcvt_crc68_tb.v : unit testbench of the CRC check and retry
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_crc68_tb;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          in_valid = 1'b0;
    reg          in_sof = 1'b0;
    reg  [271:0] in_data = 272'd0;
    reg          fb_space = 1'b1;
    reg  [11:0]  cfg_timeout = 12'd0;
    reg  [3:0]   cfg_tries = 4'd4;
    reg          link_clear = 1'b0;
    reg          mode_bypass = 1'b0;

    wire         ck_valid;
    wire [527:0] ck_flit;
    wire         cv_ack_valid;
    wire [9:0]   cv_ack_seq;
    wire         cv_retry_valid;
    wire [9:0]   cv_retry_seq;
    wire         cv_link_failed;
    wire         cv_crc_error;
    wire         cv_retry_sent;

    always #0.5 clk = ~clk;

    fcvt_crc68 dut (
        .sw_clk         (clk),
        .sw_rst         (rst),
        .in_valid       (in_valid),
        .in_sof         (in_sof),
        .in_data        (in_data),
        .fb_space       (fb_space),
        .cfg_timeout    (cfg_timeout),
        .cfg_tries      (cfg_tries),
        .link_clear     (link_clear),
        .mode_bypass    (mode_bypass),
        .ck_valid       (ck_valid),
        .ck_flit        (ck_flit),
        .cv_ack_valid   (cv_ack_valid),
        .cv_ack_seq     (cv_ack_seq),
        .cv_retry_valid (cv_retry_valid),
        .cv_retry_seq   (cv_retry_seq),
        .cv_link_failed (cv_link_failed),
        .cv_crc_error   (cv_crc_error),
        .cv_retry_sent  (cv_retry_sent)
    );

    // ----------------------------------------------------------------------
    // Reference CRC, bit by bit as the interface document states it
    // ----------------------------------------------------------------------

    function [15:0] crc528;
        input [527:0] message;
        integer       i;
        reg           feedback;
        begin
            crc528 = 16'hFFFF;
            for (i = 0; i < 528; i = i + 1) begin
                feedback = crc528[15] ^ message[i];
                crc528   = {crc528[14:0], 1'b0} ^ (feedback ? 16'hF053 : 16'h0000);
            end
        end
    endfunction

    // ----------------------------------------------------------------------
    // Logs
    // ----------------------------------------------------------------------

    function [9:0] n_of;
        input integer count;
        begin
            n_of = count % 1024;
        end
    endfunction

    integer cycle = 0;
    integer errors = 0;
    integer accepted = 0;
    integer acks = 0;
    integer retries = 0;
    integer crc_errors = 0;
    integer session = 0;
    reg [9:0] retry_seq    [0:255];
    integer   retry_cycle  [0:255];

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst) begin
            // Every accepted flit carries the next count of its convert
            // session, acknowledged with it
            if (ck_valid) begin
                if (ck_flit[137:128] != n_of(accepted - session)) begin
                    $display("ERROR cycle %0d: flit %0d carries count %0d", cycle, accepted, ck_flit[137:128]);
                    errors = errors + 1;
                end
                accepted = accepted + 1;
            end
            if (cv_ack_valid) begin
                if (cv_ack_seq != n_of(acks - session)) begin
                    $display("ERROR cycle %0d: acknowledgement %0d of count %0d", cycle, acks, cv_ack_seq);
                    errors = errors + 1;
                end
                acks = acks + 1;
            end
            if (cv_retry_valid) begin
                retry_seq[retries]   = cv_retry_seq;
                retry_cycle[retries] = cycle;
                retries = retries + 1;
            end
            if (cv_crc_error) begin
                crc_errors = crc_errors + 1;
            end
            if (cv_retry_valid != cv_retry_sent) begin
                $display("ERROR cycle %0d: retry valid and retry sent differ", cycle);
                errors = errors + 1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Device model
    // ----------------------------------------------------------------------

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] PROTOCOL = 2'd1;
    localparam [1:0] REPLAY   = 2'd2;

    task idle;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1) begin
                @(negedge clk);
                in_valid = 1'b0;
                in_sof   = 1'b0;
            end
        end
    endtask

    task beat;
        input         sof;
        input [271:0] data;
        begin
            @(negedge clk);
            in_valid = 1'b1;
            in_sof   = sof;
            in_data  = data;
        end
    endtask

    // Slot 1 bits [9:0] carry the device's own count, for the logs only
    task flit;
        input [1:0] kind;
        input [9:0] tag;
        input       corrupt;
        input integer gap;
        reg [15:0]  header;
        reg [511:0] slots;
        reg [271:0] first;
        reg [15:0]  crc;
        integer     n;
        begin
            header = {6'd0, 8'b01_10_00_01, kind};
            for (n = 0; n < 16; n = n + 1) begin
                slots[32*n +: 32] = $random;
            end
            slots[137:128] = tag;
            if (kind == REPLAY) begin
                slots[9:0] = tag;
            end
            first = {header, slots[255:0]};
            crc   = crc528({slots[511:256], first});
            if (corrupt) begin
                crc = crc ^ 16'h0100;
            end
            beat(1'b1, first);
            idle(gap);
            beat(1'b0, {crc, slots[511:256]});
        end
    endtask

    task expect_counts;
        input [255:0] label;
        input integer want_accepted;
        input integer want_retries;
        input integer want_crc_errors;
        begin
            if (accepted != want_accepted || acks != want_accepted
                || retries != want_retries || crc_errors != want_crc_errors) begin
                $display("ERROR %0s: accepted %0d acks %0d retries %0d crc errors %0d, expected %0d %0d %0d",
                         label, accepted, acks, retries, crc_errors,
                         want_accepted, want_retries, want_crc_errors);
                errors = errors + 1;
            end
        end
    endtask

    task expect_retry;
        input integer index;
        input [9:0]   seq;
        begin
            if (retries <= index) begin
                $display("ERROR retry %0d missing", index);
                errors = errors + 1;
            end else if (retry_seq[index] != seq) begin
                $display("ERROR retry %0d from %0d, expected %0d", index, retry_seq[index], seq);
                errors = errors + 1;
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    integer n;

    initial begin
        // Known answers of the reference function
        if (crc528({528{1'b0}}) != 16'hC942
            || crc528(528'h704b2601dcb7926d4823fed9b48f6a4520fbd6b18c67421df8d3ae89643f1af5d0ab86613c17f2cda8835e3914efcaa5805b3611ecc7a27d58330ee9c49f7a55300b) != 16'h15B0) begin
            $display("ERROR reference CRC differs from its known answers");
            errors = errors + 1;
        end

        idle(4);
        @(negedge clk);
        rst = 1'b0;
        idle(2);

        // Good flits, back to back, with gaps and with idle flits between
        for (n = 0; n < 8; n = n + 1) begin
            flit(PROTOCOL, n[9:0], 1'b0, 0);
        end
        flit(IDLE, 10'd999, 1'b0, 0);
        flit(PROTOCOL, 10'd8, 1'b0, 3);
        idle(5);
        flit(PROTOCOL, 10'd9, 1'b0, 0);
        flit(2'd3, 10'd998, 1'b0, 0);
        flit(PROTOCOL, 10'd10, 1'b0, 1);
        idle(8);
        expect_counts("good flits", 11, 0, 0);

        // Bad CRC: retry from 11, later flits dropped until the replay start
        flit(PROTOCOL, 10'd11, 1'b1, 0);
        flit(PROTOCOL, 10'd12, 1'b0, 0);
        flit(PROTOCOL, 10'd13, 1'b0, 0);
        idle(6);
        expect_counts("bad crc", 11, 1, 1);
        expect_retry(0, 10'd11);
        flit(REPLAY, 10'd20, 1'b0, 0);
        flit(PROTOCOL, 10'd20, 1'b0, 0);
        idle(4);
        expect_counts("replay start ahead", 11, 1, 1);
        flit(REPLAY, 10'd11, 1'b0, 0);
        for (n = 11; n < 15; n = n + 1) begin
            flit(PROTOCOL, n[9:0], 1'b0, 0);
        end
        idle(6);
        expect_counts("retry", 15, 1, 1);

        // Flit buffer full: retry from that flit
        @(negedge clk);
        fb_space = 1'b0;
        flit(PROTOCOL, 10'd15, 1'b0, 0);
        idle(4);
        fb_space = 1'b1;
        expect_counts("buffer full", 15, 2, 1);
        expect_retry(1, 10'd15);
        flit(REPLAY, 10'd15, 1'b0, 0);
        flit(PROTOCOL, 10'd15, 1'b0, 0);
        idle(4);
        expect_counts("buffer full replay", 16, 2, 1);

        // Framing: a second beat alone, then two first beats
        beat(1'b0, 272'd0);
        idle(6);
        expect_counts("orphan beat", 16, 3, 2);
        flit(REPLAY, 10'd16, 1'b0, 0);
        beat(1'b1, 272'd0);
        flit(PROTOCOL, 10'd16, 1'b0, 0);
        idle(6);
        expect_counts("double first beat", 16, 4, 3);
        flit(REPLAY, 10'd16, 1'b0, 0);
        flit(PROTOCOL, 10'd16, 1'b0, 0);
        idle(4);
        expect_counts("framing replay", 17, 4, 3);

        // Time-out: requests repeated every 30 cycles, link failed after 3
        cfg_timeout = 12'd30;
        cfg_tries   = 4'd3;
        flit(PROTOCOL, 10'd17, 1'b1, 0);
        idle(120);
        expect_counts("time-out", 17, 7, 4);
        for (n = 4; n < 7; n = n + 1) begin
            expect_retry(n, 10'd17);
        end
        if (retry_cycle[5] - retry_cycle[4] != 30 || retry_cycle[6] - retry_cycle[5] != 30) begin
            $display("ERROR time-out spacing %0d %0d", retry_cycle[5] - retry_cycle[4],
                     retry_cycle[6] - retry_cycle[5]);
            errors = errors + 1;
        end
        if (!cv_link_failed) begin
            $display("ERROR link not failed after three requests");
            errors = errors + 1;
        end
        flit(REPLAY, 10'd17, 1'b0, 0);
        flit(PROTOCOL, 10'd17, 1'b0, 0);
        idle(4);
        expect_counts("failed link", 17, 7, 4);
        @(negedge clk);
        link_clear = 1'b1;
        @(negedge clk);
        link_clear = 1'b0;
        idle(2);
        if (cv_link_failed) begin
            $display("ERROR link failure not cleared");
            errors = errors + 1;
        end
        flit(REPLAY, 10'd17, 1'b0, 0);
        flit(PROTOCOL, 10'd17, 1'b0, 0);
        flit(PROTOCOL, 10'd18, 1'b0, 0);
        idle(4);
        expect_counts("link clear", 19, 7, 4);

        // Retry re-issued and the device serves both requests
        cfg_timeout = 12'd40;
        cfg_tries   = 4'd4;
        flit(PROTOCOL, 10'd19, 1'b1, 0);
        flit(PROTOCOL, 10'd20, 1'b0, 0);
        idle(45);
        expect_counts("re-issued", 19, 9, 5);
        expect_retry(7, 10'd19);
        expect_retry(8, 10'd19);
        flit(REPLAY, 10'd19, 1'b0, 0);
        for (n = 19; n < 22; n = n + 1) begin
            flit(PROTOCOL, n[9:0], 1'b0, 0);
        end
        flit(REPLAY, 10'd19, 1'b0, 0);
        for (n = 19; n < 24; n = n + 1) begin
            flit(PROTOCOL, n[9:0], 1'b0, 0);
        end
        idle(60);
        expect_counts("both requests served", 24, 9, 5);

        // Counts wrap at 1024
        for (n = 24; n < 1030; n = n + 1) begin
            flit(PROTOCOL, n[9:0], 1'b0, 0);
        end
        idle(6);
        expect_counts("count wrap", 1030, 9, 5);

        // Bypass mode with a retry pending, then convert again: the counts
        // start from 0 and the old request is not repeated
        flit(PROTOCOL, 10'd6, 1'b1, 0);
        idle(4);
        expect_counts("retry before bypass", 1030, 10, 6);
        mode_bypass = 1'b1;
        idle(100);
        mode_bypass = 1'b0;
        session = accepted;
        for (n = 0; n < 10; n = n + 1) begin
            flit(PROTOCOL, n[9:0], 1'b0, 0);
        end
        idle(6);
        expect_counts("convert again", 1040, 10, 6);

        // A failed link stays failed through bypass mode until cleared
        cfg_timeout = 12'd30;
        cfg_tries   = 4'd1;
        flit(PROTOCOL, 10'd10, 1'b1, 0);
        idle(40);
        expect_counts("failed before bypass", 1040, 11, 7);
        mode_bypass = 1'b1;
        idle(20);
        mode_bypass = 1'b0;
        session = accepted;
        idle(2);
        if (!cv_link_failed) begin
            $display("ERROR link failure lost in bypass mode");
            errors = errors + 1;
        end
        @(negedge clk);
        link_clear = 1'b1;
        @(negedge clk);
        link_clear = 1'b0;
        for (n = 0; n < 3; n = n + 1) begin
            flit(PROTOCOL, n[9:0], 1'b0, 0);
        end
        idle(6);
        expect_counts("cleared after bypass", 1043, 11, 7);

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_crc68_tb failed");
        end
        $finish;
    end

endmodule
