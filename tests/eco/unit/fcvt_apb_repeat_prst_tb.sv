// ==========================================================================
// fcvt_apb_repeat_prst_tb.sv : pclk reset during a repeated APB write
// ==========================================================================

`timescale 1ns/1ps

module fcvt_apb_repeat_prst_tb;

    // ----------------------------------------------------------------------
    // Clocks and the unit
    // ----------------------------------------------------------------------

    // The master's flops see apb_pready and apb_prdata through 1.5 ns of
    // path, inside the 2.0 ns output budget of APB
    localparam real PATH_NS   = 1.5;
    localparam real HOLD_NS   = 0.1;
    localparam real PCLK_NS   = 5.0;
    localparam real CLK_NS    = 0.888;

    // A flop may take rst_n at the edge or at the next one when it falls
    // within this time of the edge
    localparam real SETUP_NS  = 0.03;

    localparam [11:0] FILL_TIMER = 12'h008;
    localparam [11:0] CRD_LIMIT1 = 12'h014;

    reg         pclk = 1'b0;
    reg         clk = 1'b0;
    reg         prst_assert = 1'b1;
    reg         rst_assert = 1'b1;
    wire        prst;
    wire        rst;
    wire        rst_pclk;

    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [11:0] apb_paddr = 12'd0;
    reg  [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    wire        cfg_mode_req;
    wire        cfg_power_req;
    wire [7:0]  cfg_fill_timer;
    wire [11:0] cfg_timeout;
    wire [3:0]  cfg_tries;
    wire [39:0] cfg_limit;
    wire        crd_load;
    wire        link_clear;
    wire        bist_start;

    always #(PCLK_NS / 2.0) pclk = !pclk;
    always #(CLK_NS / 2.0) clk = !clk;

    fcvt_reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n     (!rst_assert),
        .rst       (rst)
    );

    fcvt_reset_sync u_prst_sync (
        .clk       (pclk),
        .rst_n     (!prst_assert),
        .rst       (prst)
    );

    fcvt_reset_sync u_rst_pclk_sync (
        .clk       (pclk),
        .rst_n     (!rst_assert),
        .rst       (rst_pclk)
    );

    fcvt_apb dut (
        .pclk           (pclk),
        .prst           (prst),
        .rst_pclk       (rst_pclk),
        .clk            (clk),
        .rst            (rst),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .cfg_mode_req   (cfg_mode_req),
        .cfg_power_req  (cfg_power_req),
        .cfg_fill_timer (cfg_fill_timer),
        .cfg_timeout    (cfg_timeout),
        .cfg_tries      (cfg_tries),
        .cfg_limit      (cfg_limit),
        .crd_load       (crd_load),
        .link_clear     (link_clear),
        .bist_start     (bist_start),
        .mode_bypass    (1'b0),
        .power_on       (1'b0),
        .pgood          (1'b0),
        .at_limit       (1'b0),
        .link_failed    (1'b0),
        .bist_busy      (1'b0),
        .bist_done      (1'b0),
        .bist_fail      (1'b0),
        .power_state    (4'd0),
        .cr_record      (40'd0),
        .bist_result    (12'd0),
        .crc_error      (1'b0),
        .retry_sent     (1'b0)
    );

    integer errors = 0;
    integer start_errors = 0;
    integer fails = 0;

    task automatic error(input string what);
        $display("ERROR at %0.2f ns: %s", $realtime, what);
        errors = errors + 1;
    endtask

    task automatic report(input string name);
        $display("%0s: %0s", errors == start_errors ? "PASS" : "FAIL", name);
        if (errors != start_errors) begin
            fails = fails + 1;
        end
        start_errors = errors;
    endtask

    // ----------------------------------------------------------------------
    // Clock resets
    // ----------------------------------------------------------------------

    realtime t_fall = 0.0;
    realtime falls [$];

    // rst_n low for a number of clk edges, 4 at its minimum
    task automatic clk_reset(input integer length = 4);
        rst_assert = 1'b1;
        t_fall     = $realtime;
        falls.push_back(t_fall);
        repeat (length) @(posedge clk);
        #0.05;
        rst_assert = 1'b0;
    endtask

    // prst_n low for a number of pclk edges, 4 at its minimum
    realtime t_prst = 0.0;

    task automatic pclk_reset(input integer length = 4);
        prst_assert = 1'b1;
        t_prst      = $realtime;
        repeat (length) @(posedge pclk);
        #0.05;
        prst_assert = 1'b0;
    endtask

    // ----------------------------------------------------------------------
    // Window of apb_pready at a clk reset
    // ----------------------------------------------------------------------

    // apb_pready may still be set at the first two pclk edges that see rst_n
    // low, or at the third when rst_n fell within a setup time of the first.
    // Later it stays low while the clk side is in reset. The count starts
    // at the first fall, since rst_n is low from time zero.
    integer  rst_edge = 0;
    integer  last_allowed = 2;
    reg      fall_pending = 1'b0;
    reg      clk_side_reset = 1'b1;

    always @(posedge rst_assert) begin
        fall_pending = 1'b1;
    end

    always @(posedge pclk) begin
        if (fall_pending) begin
            rst_edge     = 1;
            last_allowed = 2;
            if ($realtime - t_fall < SETUP_NS) begin
                last_allowed = 3;
            end
            fall_pending = 1'b0;
        end else if (rst_edge > 0 && rst_edge < 1000) begin
            rst_edge = rst_edge + 1;
        end
        clk_side_reset = rst;
    end

    always @(negedge pclk) begin
        if (apb_pready && clk_side_reset && rst_edge > last_allowed) begin
            error($sformatf("apb_pready set at pclk edge %0d after rst_n fell, with the clk side in reset",
                            rst_edge));
        end
    end

    // ----------------------------------------------------------------------
    // Writes carried out on clk
    // ----------------------------------------------------------------------

    realtime    write_time [$];
    reg  [9:0]  write_word [$];
    reg  [19:0] write_data [$];

    always @(posedge clk) begin
        if (!rst && dut.do_write) begin
            write_time.push_back($realtime);
            write_word.push_back(dut.word);
            write_data.push_back(dut.access_wdata);
        end
    end

    function automatic integer writes_after(input [11:0] addr, input [31:0] data, input realtime t);
        integer count = 0;
        foreach (write_time[i]) begin
            if (write_time[i] > t && write_word[i] == addr[11:2] && write_data[i] == data[19:0]) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    function automatic integer other_writes_after(input [11:0] addr, input [31:0] data, input realtime t);
        integer count = 0;
        foreach (write_time[i]) begin
            if (write_time[i] > t && write_word[i] == addr[11:2] && write_data[i] != data[19:0]) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    // time of the first such write after t, -1 for none
    function automatic realtime first_write(input [11:0] addr, input [31:0] data, input realtime t);
        foreach (write_time[i]) begin
            if (write_time[i] > t && write_word[i] == addr[11:2] && write_data[i] == data[19:0]) begin
                return write_time[i];
            end
        end
        return -1.0;
    endfunction

    // ----------------------------------------------------------------------
    // Repeats taken on pclk
    // ----------------------------------------------------------------------

    // The port shows no transfer for a repeat, so the bench follows the
    // unit's state. A repeat starts when the state goes to P_AGAIN from
    // P_IDLE or P_DROP, is asked for at P_AGAIN to P_REQ, and is complete
    // at the edge at which P_REQ takes the acknowledgement. A request
    // withdrawn by the reset (P_REQ to P_AGAIN) stays what it was.
    localparam [1:0] UNIT_IDLE  = 2'd0;
    localparam [1:0] UNIT_REQ   = 2'd1;
    localparam [1:0] UNIT_DROP  = 2'd2;
    localparam [1:0] UNIT_AGAIN = 2'd3;

    realtime    edge_time = 0.0;
    reg  [1:0]  state_before = UNIT_IDLE;
    reg         prst_before = 1'b1;
    reg         repeating = 1'b0;
    realtime    started_time = -1.0;
    realtime    asked_time = -1.0;
    realtime    repeat_asked [$];
    realtime    repeat_taken [$];
    reg  [9:0]  repeat_word [$];
    reg  [19:0] repeat_data [$];

    always @(posedge pclk) begin
        edge_time    = $realtime;
        state_before = dut.p_state;
        prst_before  = prst;
    end

    always @(negedge pclk) begin
        if (prst_before) begin
            repeating = 1'b0;
        end else if (dut.p_state == UNIT_AGAIN && (state_before == UNIT_IDLE || state_before == UNIT_DROP)) begin
            repeating    = 1'b1;
            started_time = edge_time;
        end else if (dut.p_state == UNIT_REQ && state_before == UNIT_AGAIN) begin
            if (repeating) begin
                asked_time = edge_time;
            end
        end else if (dut.p_state == UNIT_REQ && state_before == UNIT_IDLE) begin
            repeating = 1'b0;
        end else if (dut.p_state == UNIT_DROP && state_before == UNIT_REQ) begin
            if (repeating) begin
                repeat_asked.push_back(asked_time);
                repeat_taken.push_back(edge_time);
                repeat_word.push_back(dut.access_word);
                repeat_data.push_back(dut.access_wdata);
            end
            repeating = 1'b0;
        end
    end

    // edge at which the pclk side took the acknowledgement of a repeat of
    // the write asked for after t, -1 for none
    function automatic realtime repeat_end(input [11:0] addr, input [31:0] data, input realtime t);
        foreach (repeat_taken[i]) begin
            if (repeat_asked[i] > t && repeat_word[i] == addr[11:2] && repeat_data[i] == data[19:0]) begin
                return repeat_taken[i];
            end
        end
        return -1.0;
    endfunction

    // wait for the edge that completes a repeat, and give its time
    task automatic wait_repeat_taken(output realtime t);
        do begin
            @(posedge pclk);
            #0.01;
        end while (!(state_before == UNIT_REQ && repeating && dut.p_state == UNIT_DROP));
        t = edge_time;
    endtask

    // ----------------------------------------------------------------------
    // APB master behind the path delay
    // ----------------------------------------------------------------------

    reg         pready_seen = 1'b0;
    reg  [31:0] prdata_seen = 32'd0;
    reg         pslverr_seen = 1'b0;

    always @(apb_pready) pready_seen <= #(PATH_NS) apb_pready;
    always @(apb_prdata) prdata_seen <= #(PATH_NS) apb_prdata;
    always @(apb_pslverr) pslverr_seen <= #(PATH_NS) apb_pslverr;

    // Accesses run back to back: the setup of the next one follows the edge
    // that ends the last
    reg         queue_write [0:1];
    reg  [11:0] queue_addr [0:1];
    reg  [31:0] queue_data [0:1];
    reg  [31:0] queue_rdata [0:1];
    realtime    queue_ready [0:1];
    realtime    queue_end [0:1];
    reg  [31:0] read_value;

    task automatic setup_phase(input integer i);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = queue_write[i];
        apb_paddr   = queue_addr[i];
        apb_pwdata  = queue_data[i];
    endtask

    task automatic run_queue(input integer count);
        integer i;
        integer waited;
        @(posedge pclk);
        #(HOLD_NS);
        setup_phase(0);
        for (i = 0; i < count; i = i + 1) begin
            @(posedge pclk);
            #(HOLD_NS);
            apb_penable = 1'b1;
            waited      = 0;
            @(posedge pclk);
            while (!pready_seen && waited < 400) begin
                waited = waited + 1;
                @(posedge pclk);
            end
            queue_end[i]   = $realtime;
            queue_rdata[i] = prdata_seen;
            read_value     = prdata_seen;
            if (!pready_seen) begin
                error($sformatf("access %0d to 0x%03h not completed after 400 pclk cycles", i, queue_addr[i]));
            end
            if (pslverr_seen) begin
                error($sformatf("access %0d to 0x%03h ended with apb_pslverr", i, queue_addr[i]));
            end
            #(HOLD_NS);
            if (i + 1 < count) begin
                setup_phase(i + 1);
            end else begin
                apb_psel    = 1'b0;
                apb_penable = 1'b0;
            end
        end
    endtask

    // pclk edge after which apb_pready of each access rose
    integer ready_index = 0;

    always @(posedge apb_pready) begin
        if (ready_index < 2) begin
            queue_ready[ready_index] = $realtime;
        end
        ready_index = ready_index + 1;
    end

    task automatic load_queue(input integer i, input reg write, input [11:0] addr, input [31:0] data);
        queue_write[i] = write;
        queue_addr[i]  = addr;
        queue_data[i]  = data;
    endtask

    task automatic apb_write(input [11:0] addr, input [31:0] data);
        load_queue(0, 1'b1, addr, data);
        run_queue(1);
    endtask

    task automatic apb_read(input [11:0] addr);
        load_queue(0, 1'b0, addr, 32'd0);
        run_queue(1);
    endtask

    // ----------------------------------------------------------------------
    // Outcome of a repeat that met a reset of pclk
    // ----------------------------------------------------------------------

    // A fall of prst_n before the repeat is complete ends it as any access
    // in flight: the write is in effect if the clk side carried it out, and
    // stays cleared otherwise. The clk side can carry it out only on the
    // repeat's own request, which the reset of pclk drops at the first pclk
    // edge after the fall, so the last write comes three clk edges later,
    // through the request synchronizer.
    integer near_edge = 0;

    task automatic judge_prst(input [31:0] data, input [31:0] value, input string what);
        realtime t_write;
        realtime t_done;
        realtime t_last;
        integer  count;
        integer  others;
        string   when;
        t_write = first_write(FILL_TIMER, data, falls[0]);
        t_done  = repeat_end(FILL_TIMER, data, falls[0]);
        count   = writes_after(FILL_TIMER, data, falls[0]);
        others  = other_writes_after(FILL_TIMER, data, falls[0]);
        t_last  = t_prst + SETUP_NS + PCLK_NS + 3.0 * CLK_NS;
        when    = t_write < t_prst ? $sformatf("%0.2f ns before prst_n fell", t_prst - t_write) :
                                     $sformatf("%0.2f ns after prst_n fell", t_write - t_prst);
        if (t_done >= 0.0 && t_prst > t_done - SETUP_NS && t_prst < t_done + SETUP_NS) begin
            near_edge = near_edge + 1;
        end

        // writes on clk
        if (count > 1) begin
            error($sformatf("%s: the write was carried out %0d times after rst_n fell, once at most expected",
                            what, count));
        end
        if (others > 0) begin
            error($sformatf("%s: FILL_TIMER written %0d times after rst_n fell with data other than 0x%02h",
                            what, others, data));
        end
        if (t_done >= 0.0 && t_done < t_prst - SETUP_NS && count != 1) begin
            error($sformatf("%s: prst_n fell %0.2f ns after the repeat was complete, the write was carried out %0d times after rst_n fell (1 expected)",
                            what, t_prst - t_done, count));
        end
        if (count > 0 && (asked_time < falls[0] || asked_time > t_prst + SETUP_NS || t_write < asked_time)) begin
            error($sformatf("%s: the write was carried out %s without a repeat's request made before the fall",
                            what, when));
        end
        if (count > 0 && t_write > t_last) begin
            error($sformatf("%s: the write was carried out %s, after the reset of pclk had dropped the repeat's request",
                            what, when));
        end

        // value read back
        if (count > 0 && value !== data) begin
            error($sformatf("%s: the clk side carried the write out %s, FILL_TIMER reads 0x%02h (0x%02h expected)",
                            what, when, value, data));
        end else if (count == 0 && value !== 32'h00) begin
            error($sformatf("%s: the clk side did not carry the write out, FILL_TIMER reads 0x%02h (0x00 expected)",
                            what, value));
        end
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    localparam integer FROM_FALL   = 0;
    localparam integer FROM_WRITE  = 1;
    localparam integer FROM_REPEAT = 2;

    integer    k;
    integer    before_write;
    integer    before_start;
    integer    before_seen;
    integer    seen_late;
    integer    after_write;
    integer    after_repeat;
    realtime   t_from;
    realtime   t_write;
    realtime   t_done;

    task automatic clear_trial();
        apb_write(FILL_TIMER, 32'h11);
        falls.delete();
        write_time.delete();
        write_word.delete();
        write_data.delete();
        repeat_asked.delete();
        repeat_taken.delete();
        repeat_word.delete();
        repeat_data.delete();
        ready_index  = 0;
        started_time = -1.0;
        asked_time   = -1.0;
    endtask

    // A write of FILL_TIMER ends 1.0 ns after rst_n falls, so it is
    // carried out again after the reset. prst_n falls lag after rst_n,
    // after the repeat's write on clk or after the edge that completes the
    // repeat.
    task automatic repeat_prst(input realtime lag, input integer from, input [31:0] data);
        realtime t_rst;
        clear_trial();
        load_queue(0, 1'b1, FILL_TIMER, data);
        fork
            run_queue(1);
            begin
                @(posedge apb_pready);
                #(PCLK_NS - 1.0);
                t_rst = $realtime;
                fork
                    clk_reset();
                    begin
                        t_from = t_rst;
                        if (from == FROM_WRITE) begin
                            while (first_write(FILL_TIMER, data, t_rst) < 0.0) begin
                                @(posedge clk);
                            end
                            t_from = first_write(FILL_TIMER, data, t_rst);
                        end else if (from == FROM_REPEAT) begin
                            wait_repeat_taken(t_from);
                        end
                        if (t_from + lag < $realtime) begin
                            error($sformatf("prst_n cannot fall %0.2f ns after %0.2f ns, at %0.2f ns", lag, t_from,
                                            $realtime));
                        end else begin
                            #(t_from + lag - $realtime);
                        end
                        pclk_reset();
                    end
                join
            end
        join
        repeat (20) @(posedge pclk);
    endtask

    // The port after the reset: a write and a read back of CRD_LIMIT1,
    // then FILL_TIMER read and judged
    task automatic port_after(input [31:0] data, input [31:0] limit, input string what);
        load_queue(0, 1'b1, CRD_LIMIT1, limit);
        load_queue(1, 1'b0, CRD_LIMIT1, 32'd0);
        run_queue(2);
        if (queue_rdata[1] !== limit) begin
            error($sformatf("%s: CRD_LIMIT1 reads 0x%02h after the reset of pclk, 0x%02h written", what,
                            queue_rdata[1], limit));
        end
        apb_read(FILL_TIMER);
        judge_prst(data, read_value, what);
    endtask

    initial begin
        repeat (4) @(posedge pclk);
        rst_assert  = 1'b0;
        prst_assert = 1'b0;
        repeat (6) @(posedge pclk);

        // prst_n after the repeat's write on clk, before its completing edge
        repeat_prst(5.0, FROM_WRITE, 32'h5A);
        port_after(32'h5A, 32'h33, "prst_n 5.0 ns after the repeat's write on clk");
        t_done = repeat_end(FILL_TIMER, 32'h5A, falls[0]);
        if (first_write(FILL_TIMER, 32'h5A, falls[0]) < 0.0 || t_done >= 0.0 && t_done < t_prst) begin
            error("prst_n did not fall between the repeat's write on clk and its completion");
        end
        report("prst_n after the repeat's write on clk, before it is complete");

        // prst_n two pclk cycles after the repeat is complete
        repeat_prst(10.0, FROM_REPEAT, 32'h5B);
        port_after(32'h5B, 32'h34, "prst_n 10.0 ns after the edge that completes the repeat");
        report("prst_n after the repeat is complete");

        // prst_n at each 0.5 ns from the fall of rst_n to past the repeat.
        // A fall before the clk side saw the repeat's request comes before
        // the repeat started, or after it, with the request not yet made or
        // still in the synchronizer.
        before_write = 0;
        before_start = 0;
        before_seen  = 0;
        seen_late    = 0;
        after_write  = 0;
        after_repeat = 0;
        for (k = 0; k < 180; k = k + 1) begin
            repeat_prst(0.5 * k, FROM_FALL, 32'h40 + k % 64);
            port_after(32'h40 + k % 64, 32'h80 + k % 64, $sformatf("prst_n %0.2f ns after rst_n", 0.5 * k));
            t_write = first_write(FILL_TIMER, 32'h40 + k % 64, falls[0]);
            t_done  = repeat_end(FILL_TIMER, 32'h40 + k % 64, falls[0]);
            if (t_write < 0.0 || t_write > t_prst) begin
                before_write = before_write + 1;
                if (started_time < 0.0 || started_time > t_prst) begin
                    before_start = before_start + 1;
                end else if (t_write < 0.0) begin
                    before_seen = before_seen + 1;
                end else begin
                    seen_late = seen_late + 1;
                end
            end else if (t_done < 0.0 || t_done > t_prst) begin
                after_write = after_write + 1;
            end else begin
                after_repeat = after_repeat + 1;
            end
        end
        $display("%s", $sformatf({"prst_n against the repeat: before its write on clk in %0d trials (before the",
                                  " repeat started in %0d, after it started with the write left cleared in %0d,",
                                  " with the request already made and carried out after the fall in %0d),",
                                  " between that write and its completion in %0d, after its completion in %0d"},
                                 before_write, before_start, before_seen, seen_late, after_write, after_repeat));
        if (before_seen == 0) begin
            error("no fall of prst_n after the repeat started and before the clk side saw its request");
        end
        if (after_write == 0) begin
            error("no fall of prst_n after the clk side carried the repeat out and before it was complete");
        end
        if (after_repeat == 0) begin
            error("no fall of prst_n after the repeat was complete");
        end
        report("prst_n at every 0.5 ns after rst_n");

        $display("falls of prst_n within a setup time of a repeat's completing edge: %0d", near_edge);
        if (fails == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d failing tests", fails);
            $fatal(1, "fcvt_apb_repeat_prst_tb failed");
        end
        $finish;
    end

endmodule
