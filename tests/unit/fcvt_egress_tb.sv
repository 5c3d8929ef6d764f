// ==========================================================================
// fcvt_egress_tb.sv : unit testbench of the egress
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_egress_tb;

    // ----------------------------------------------------------------------
    // Clock, reset and device under test
    // ----------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         mode_bypass = 1'b0;
    logic         pk_valid = 1'b0;
    logic         pk_sof = 1'b0;
    logic [255:0] pk_beat = '0;
    logic         bp_valid = 1'b0;
    logic         bp_sof = 1'b0;
    logic [255:0] bp_beat = '0;
    logic         tx_ready = 1'b1;
    logic         tx_ack_valid = 1'b0;
    logic [9:0]   tx_ack_seq = '0;
    logic         tx_replay_valid = 1'b0;
    logic [9:0]   tx_replay_seq = '0;
    logic         bist_start = 1'b0;

    wire          eg_take;
    wire          eg_take_bp;
    wire          eg_idle;
    wire          tx_valid;
    wire          tx_sof;
    wire [255:0]  tx_data;
    wire          bist_done;
    wire          bist_fail;

    always #0.444 clk = ~clk;

    fcvt_egress dut (.*);

    // ----------------------------------------------------------------------
    // Reference CRC, bit-serial
    // ----------------------------------------------------------------------

    function automatic logic [15:0] crc_serial(input logic [1007:0] message);
        logic [15:0] crc;
        logic        feedback;
        crc = 16'hFFFF;
        for (int i = 0; i < 1008; i++) begin
            feedback = crc[15] ^ message[i];
            crc      = {crc[14:0], 1'b0};
            if (feedback) crc = crc ^ 16'hF053;
        end
        return crc;
    endfunction

    typedef logic [7:0][255:0] flit_t;

    function automatic logic [15:0] half_crc(input flit_t flit, input int half);
        logic [1007:0] message;
        message = {flit[4*half+3][239:0], flit[4*half+2], flit[4*half+1], flit[4*half]};
        return crc_serial(message);
    endfunction

    // ----------------------------------------------------------------------
    // Sources
    // ----------------------------------------------------------------------

    flit_t        source_flits [$];
    int           source_beat = 0;
    int           errors = 0;
    int           cycle = 0;
    int           ready_percent = 100;
    int           bypass_take_cycle = -1;
    int           bypass_out_cycle = -1;

    function automatic flit_t make_flit(input int index);
        flit_t flit;
        for (int b = 0; b < 8; b++) begin
            for (int w = 0; w < 8; w++) flit[b][32*w +: 32] = $urandom;
        end
        flit[0][127:0]     = '0;
        flit[3][255:240]   = '0;
        flit[7][255:240]   = '0;
        flit[1][31:0]      = index;
        return flit;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!mode_bypass && pk_valid && eg_take) begin
            if (source_beat == 7) begin
                void'(source_flits.pop_front());
                source_beat <= 0;
            end else begin
                source_beat <= source_beat + 1;
            end
        end
        if (mode_bypass && bp_valid && eg_take_bp && bp_sof) bypass_take_cycle <= cycle;
        tx_ready <= ($urandom % 100) < ready_percent;
    end

    // Packer model: beats may arrive with gaps
    int gap_percent = 0;
    bit took = 1'b0;
    always @(posedge clk) took = pk_valid && eg_take;
    always @(negedge clk) begin
        if (!pk_valid || took) begin
            pk_valid = source_flits.size() != 0 && ($urandom % 100) >= gap_percent;
            if (source_flits.size() != 0) begin
                pk_sof  = source_beat == 0;
                pk_beat = source_flits[0][source_beat];
            end
        end
    end

    // ----------------------------------------------------------------------
    // Fabric model and scoreboard
    // ----------------------------------------------------------------------

    flit_t        sent [1024];
    logic         sent_valid [1024];
    flit_t        receiving;
    int           receive_beat = 0;
    int           new_count = 0;
    int           new_next = 0;
    int           run_next = -1;
    int           requests [$];
    int           runs_started = 0;
    int           received_seqs [$];
    int           jump_to = -1;
    flit_t        expected_new [$];

    task automatic check_flit(input flit_t flit);
        int seq;
        seq = int'(flit[0][9:0]);
        received_seqs.push_back(seq);
        for (int h = 0; h < 2; h++) begin
            if (flit[4*h+3][255:240] !== half_crc(flit, h)) begin
                $display("ERROR cycle %0d: flit %0d half %0d CRC %h, expected %h",
                         cycle, seq, h, flit[4*h+3][255:240], half_crc(flit, h));
                errors++;
            end
        end
        if (seq == new_next && (run_next < 0 || run_next == new_next)) begin
            flit_t expect_flit;
            expect_flit = expected_new.pop_front();
            for (int b = 0; b < 8; b++) begin
                logic [255:0] mask;
                mask = '1;
                if (b == 0) mask[10:0] = '0;
                if (b == 3 || b == 7) mask[255:240] = '0;
                if (((flit[b] ^ expect_flit[b]) & mask) != '0) begin
                    $display("ERROR cycle %0d: new flit %0d beat %0d differs", cycle, seq, b);
                    errors++;
                end
            end
            if (!mode_bypass && flit[0][10] !== 1'b1) begin
                $display("ERROR cycle %0d: protocol bit clear in flit %0d", cycle, seq);
                errors++;
            end
            sent[seq]       = flit;
            sent_valid[seq] = 1'b1;
            new_next        = (new_next + 1) % 1024;
            new_count++;
            run_next        = -1;
        end else begin
            if (requests.size() != 0 && seq == requests[0]) begin
                void'(requests.pop_front());
                runs_started++;
            end else if (seq == jump_to) begin
                jump_to = -1;
            end else if (seq != run_next) begin
                $display("ERROR cycle %0d: flit %0d out of order (new %0d, replay %0d)",
                         cycle, seq, new_next, run_next);
                errors++;
            end
            if (!sent_valid[seq] || flit != sent[seq]) begin
                $display("ERROR cycle %0d: replayed flit %0d differs", cycle, seq);
                errors++;
            end
            run_next = (seq + 1) % 1024;
        end
    endtask

    always @(posedge clk) begin
        if (!rst && tx_valid && tx_ready) begin
            if (tx_sof != (receive_beat == 0)) begin
                $display("ERROR cycle %0d: tx_sof %0d at beat %0d", cycle, tx_sof, receive_beat);
                errors++;
            end
            if (tx_sof && bypass_out_cycle < 0 && mode_bypass) bypass_out_cycle = cycle;
            receiving[receive_beat] = tx_data;
            if (receive_beat == 7) begin
                check_flit(receiving);
                receive_beat = 0;
            end else begin
                receive_beat++;
            end
        end
    end

    // tx_data holds while the fabric does not take it
    logic         last_valid = 1'b0;
    logic         last_ready = 1'b0;
    logic [255:0] last_data;
    always @(posedge clk) begin
        if (last_valid && !last_ready && (!tx_valid || tx_data !== last_data)) begin
            $display("ERROR cycle %0d: tx beat changed while not taken", cycle);
            errors++;
        end
        last_valid <= tx_valid;
        last_ready <= tx_ready;
        last_data  <= tx_data;
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    task automatic send_flits(input int count);
        for (int i = 0; i < count; i++) begin
            flit_t flit;
            flit = make_flit(new_count + source_flits.size() + i);
            source_flits.push_back(flit);
            expected_new.push_back(flit);
        end
    endtask

    task automatic ack(input int seq);
        @(negedge clk);
        tx_ack_valid = 1'b1;
        tx_ack_seq   = seq[9:0];
        @(negedge clk);
        tx_ack_valid = 1'b0;
    endtask

    task automatic replay(input int seq, input bit honoured);
        @(negedge clk);
        tx_replay_valid = 1'b1;
        tx_replay_seq   = seq[9:0];
        if (honoured) requests.push_back(seq);
        @(negedge clk);
        tx_replay_valid = 1'b0;
    endtask

    task automatic wait_idle();
        int limit;
        limit = 0;
        while ((source_flits.size() != 0 || expected_new.size() != 0 || !eg_idle
                || receive_beat != 0) && limit < 5000) begin
            @(posedge clk);
            limit++;
        end
        if (limit >= 5000) begin
            $display("ERROR: time-out waiting for idle");
            errors++;
        end
        repeat (4) @(posedge clk);
    endtask

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("ERROR cycle %0d: %s", cycle, what);
            errors++;
        end else begin
            $display("ok: %s", what);
        end
    endtask

    int sent_before;

    initial begin
        for (int i = 0; i < 1024; i++) sent_valid[i] = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Known flits, CRC and sequence, ready high
        send_flits(4);
        wait_idle();
        check(new_count == 4, "four flits sent with CRC and sequence");
        ack(3);

        // tx_ready low mid-flit and beat gaps
        ready_percent = 60;
        gap_percent   = 30;
        send_flits(6);
        wait_idle();
        check(new_count == 10, "six flits with tx_ready and beat gaps");
        ready_percent = 100;
        gap_percent   = 0;

        // Replay of several flits
        send_flits(3);
        repeat (6) @(posedge clk);
        replay(5, 1);
        wait_idle();
        check(runs_started == 1 && new_count == 13, "replay from flit 5");

        // Replay during replay, with tx_ready gaps
        ready_percent = 80;
        replay(4, 1);
        repeat (12) @(posedge clk);
        replay(8, 1);
        wait_idle();
        check(runs_started == 3, "replay restarted from a new request");
        ready_percent = 100;

        // Ack and replay in one cycle: the acknowledged flit is not replayed
        @(negedge clk);
        tx_ack_valid    = 1'b1;
        tx_ack_seq      = 10'd9;
        tx_replay_valid = 1'b1;
        tx_replay_seq   = 10'd9;
        @(negedge clk);
        tx_ack_valid    = 1'b0;
        tx_replay_valid = 1'b0;
        // Not held: beyond the last one sent
        replay(20, 0);
        wait_idle();
        check(runs_started == 3 && requests.size() == 0, "ignored replay requests");

        // Window of 32 unacknowledged flits
        ack(12);
        send_flits(40);
        repeat (400) @(posedge clk);
        sent_before = new_count;
        check(sent_before == 13 + 32, "no new flit while 32 are unacknowledged");
        ack(13 + 31 - 10);
        wait_idle();
        check(new_count == 53, "window reopened by an acknowledgement");
        ack(52);

        // An acknowledgement of the rest of a running replay while its first
        // flit is sent: the replay goes on with the oldest held flit
        send_flits(6);
        wait_idle();
        check(new_count == 59, "six flits for the replay");
        replay(53, 1);
        while (!(tx_valid && tx_ready && tx_sof && tx_data[9:0] == 10'd53)) begin
            @(posedge clk);
        end
        jump_to = 58;
        ack(57);
        sent_before = received_seqs.size();
        wait_idle();
        begin
            int tail [$];
            tail = received_seqs[sent_before : $];
            check(tail.size() == 2 && tail[0] == 53 && tail[1] == 58,
                  $sformatf("acknowledged flits left out of a running replay (%p)", tail));
        end
        ack(58);

        // Bypass beats: sequence replaced and half 0 CRC updated
        mode_bypass = 1'b1;
        begin
            flit_t flit;
            flit = make_flit(99);
            flit[0][9:0] = 10'h155;
            flit[0][10]  = 1'b1;
            flit[3][255:240] = half_crc(flit, 0);
            flit[7][255:240] = half_crc(flit, 1);
            expected_new.push_back(flit);
            for (int b = 0; b < 8; b++) begin
                @(negedge clk);
                bp_valid = 1'b1;
                bp_sof   = b == 0;
                bp_beat  = flit[b];
                #0.1;
                while (!eg_take_bp) begin
                    @(negedge clk);
                    #0.1;
                end
            end
            @(negedge clk);
            bp_valid = 1'b0;
        end
        wait_idle();
        check(new_count == 60, "bypass flit sent with a valid CRC");
        check(bypass_out_cycle - bypass_take_cycle == 2, "bypass beat on tx_data two cycles after its take");

        // Memory BIST on the idle macros
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        begin
            int limit;
            limit = 0;
            while (bist_done != 1'b1 && limit < 10000) begin
                @(posedge clk);
                limit++;
            end
        end
        check(bist_done == 1'b1 && bist_fail == '0, "BIST of the replay macro passes");

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_egress_tb failed");
        end
        $finish;
    end

    initial begin
        #40000;
        $display("ERROR: simulation time-out");
        $display("UNIT FAIL: time-out");
        $fatal(1, "fcvt_egress_tb timed out");
    end

endmodule
