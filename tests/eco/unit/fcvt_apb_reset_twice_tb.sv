// ==========================================================================
// fcvt_apb_reset_twice_tb.sv : second clk reset during a repeated APB write
// ==========================================================================

`timescale 1ns/1ps

module fcvt_apb_reset_twice_tb;

    // ----------------------------------------------------------------------
    // Clocks and the unit
    // ----------------------------------------------------------------------

    // The master's flops see apb_pready and apb_prdata through 1.5 ns of
    // path, inside the 2.0 ns output budget of APB
    localparam real PATH_NS   = 1.5;
    localparam real HOLD_NS   = 0.1;
    localparam real PCLK_NS   = 5.0;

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

    always #2.5 pclk = !pclk;
    always #0.444 clk = !clk;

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

    // pclk edges after a fall of rst_n up to t: 1 for the first edge that
    // sees it low, 0 for a time before the fall
    function automatic integer edge_of(input realtime t, input realtime fall);
        if (t < fall) begin
            return 0;
        end
        return $rtoi($ceil((t - fall) / PCLK_NS));
    endfunction

    // ----------------------------------------------------------------------
    // Window of apb_pready at a clk reset
    // ----------------------------------------------------------------------

    // apb_pready may still be set at the first two pclk edges that see rst_n
    // low, or at the third when rst_n fell within a setup time of the first.
    // Later it stays low while the clk side is in reset.
    integer  rst_edge = 1000;
    integer  last_allowed = 2;
    integer  setup_falls = 0;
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
                setup_falls  = setup_falls + 1;
            end
            fall_pending = 1'b0;
        end else if (rst_edge < 1000) begin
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

    // time of the first such write after t, -1 for none
    function automatic realtime first_write(input [11:0] addr, input [31:0] data, input realtime t);
        foreach (write_time[i]) begin
            if (write_time[i] > t && write_word[i] == addr[11:2] && write_data[i] == data[19:0]) begin
                return write_time[i];
            end
        end
        return -1.0;
    endfunction

    // writes in (t_first, t_last]
    function automatic integer writes_between(input [11:0] addr, input [31:0] data,
                                              input realtime t_first, input realtime t_last);
        return writes_after(addr, data, t_first) - writes_after(addr, data, t_last);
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
            repeating = 1'b1;
        end else if (dut.p_state == UNIT_REQ && state_before == UNIT_AGAIN) begin
            asked_time = edge_time;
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
    // Outcome of an access that met a reset
    // ----------------------------------------------------------------------

    // A write is complete when its transfer ends or, when the block carries
    // it out again, at the edge that completes that repeat. Every fall of
    // rst_n before then makes the block carry it out once after that reset,
    // and a fall after it clears the register. A fall within a setup time
    // of the edge that ends a transfer or a repeat is judged both ways.
    integer near_edge = 0;
    integer near_bit [$];

    reg  [11:0] trial_addr [0:1];
    reg  [31:0] trial_data [0:1];
    reg  [31:0] trial_rdata [0:1];
    realtime    trial_ready [0:1];
    realtime    trial_end [0:1];

    // the accesses of a trial, kept from the reads that check them
    task automatic keep_trial();
        for (int i = 0; i < 2; i++) begin
            trial_addr[i]  = queue_addr[i];
            trial_data[i]  = queue_data[i];
            trial_rdata[i] = queue_rdata[i];
            trial_ready[i] = queue_ready[i];
            trial_end[i]   = queue_end[i];
        end
    endtask

    // Fall f against the edge at t. A fall near the edge takes its side from
    // its own bit of mask.
    function automatic bit fall_before(input integer f, input realtime t, input integer mask);
        if (near_bit[f] >= 0 && falls[f] > t - SETUP_NS && falls[f] < t + SETUP_NS) begin
            return mask[near_bit[f]];
        end
        return falls[f] < t;
    endfunction

    // what is wrong with write i and its register, empty when nothing is
    function automatic string mismatch(input integer i, input [31:0] reset_value, input [31:0] value,
                                       input string what, input integer mask);
        reg  [11:0] addr;
        reg  [31:0] data;
        realtime    t_end;
        realtime    t_done;
        integer     first;
        integer     anchor;
        integer     cut;
        integer     count;
        integer     later;
        integer     earlier;
        reg  [31:0] expected;
        string      tail;
        addr    = trial_addr[i];
        data    = trial_data[i];
        t_end   = trial_end[i];
        anchor  = -1;
        foreach (falls[f]) begin
            if (fall_before(f, t_end, mask)) begin
                anchor = f;
            end
        end
        earlier = writes_between(addr, data, -1.0, falls[0]);

        // complete at the end of its transfer
        if (anchor < 0) begin
            count = writes_after(addr, data, falls[0]);
            if (count != 0 || value !== reset_value || earlier != 1) begin
                return $sformatf({"%s: write of 0x%02h ended %0.2f ns before rst_n fell, carried out %0d times",
                                  " before the reset (1 expected) and %0d after it (0 expected), reads 0x%02h",
                                  " (0x%02h expected)"},
                                 what, data, falls[0] - t_end, earlier, count, value, reset_value);
            end
            return "";
        end

        // An access that the clk side had not carried out before the fall
        // goes on without a repeat and is complete at the end of its
        // transfer. A repeat is complete at its own edge, and a fall before
        // that edge makes another.
        first  = anchor;
        cut    = anchor + 1;
        t_done = repeat_end(addr, data, falls[anchor]);
        if (t_done < 0.0) begin
            t_done = t_end;
        end
        while (cut < falls.size() && (t_done < 0.0 || fall_before(cut, t_done, mask))) begin
            count = writes_between(addr, data, falls[anchor], falls[cut]);
            if (count > 1) begin
                return $sformatf("%s: write of 0x%02h carried out %0d times between the falls of rst_n at %0.2f and %0.2f ns, at most 1 expected",
                                 what, data, count, falls[anchor], falls[cut]);
            end
            anchor = cut;
            cut    = cut + 1;
            t_done = repeat_end(addr, data, falls[anchor]);
        end

        // carried out once after the last of those falls, and cleared by a
        // fall after its completion
        if (cut < falls.size()) begin
            count    = writes_between(addr, data, falls[anchor], falls[cut]);
            later    = writes_after(addr, data, falls[cut]);
            expected = reset_value;
            tail     = $sformatf("; the next rst_n fell %0.2f ns after it was complete at %0.2f ns",
                                 falls[cut] - t_done, t_done);
        end else begin
            count    = writes_after(addr, data, falls[anchor]);
            later    = 0;
            expected = data;
            tail     = t_done < 0.0 ? "; its repeat was never complete" :
                       $sformatf("; it was complete at %0.2f ns, and no rst_n fell after it", t_done);
        end
        if (count != 1 || later != 0 || value !== expected || earlier > 1 || t_done < 0.0) begin
            return $sformatf({"%s: write of 0x%02h ended at pclk edge %0d after rst_n fell (%0.2f ns after it),",
                              " carried out %0d times after the reset (1 expected) and %0d after a later one",
                              " (0 expected), reads 0x%02h (0x%02h expected); %0d falls before it was complete%s"},
                             what, data, edge_of(t_end, falls[first]), t_end - falls[first], count, later, value,
                             expected, anchor - first + 1, tail);
        end
        return "";
    endfunction

    task automatic judge(input integer i, input [31:0] reset_value, input [31:0] value, input string what);
        integer near_count;
        bit     near;
        string  found;
        string  shown;
        near_count = 0;
        near_bit.delete();
        foreach (falls[f]) begin
            near = falls[f] > trial_end[i] - SETUP_NS && falls[f] < trial_end[i] + SETUP_NS;
            foreach (repeat_taken[r]) begin
                if (repeat_word[r] == trial_addr[i][11:2] && repeat_data[r] == trial_data[i][19:0] &&
                    falls[f] > repeat_taken[r] - SETUP_NS && falls[f] < repeat_taken[r] + SETUP_NS) begin
                    near = 1'b1;
                end
            end
            near_bit.push_back(near ? near_count : -1);
            near_count = near_count + (near ? 1 : 0);
        end
        shown = "";
        for (int mask = 0; mask < (1 << near_count); mask++) begin
            found = mismatch(i, reset_value, value, what, mask);
            if (found == "") begin
                near_edge = near_edge + (near_count > 0 ? 1 : 0);
                return;
            end
            if (shown == "") begin
                shown = found;
            end
        end
        error(shown);
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    localparam integer FROM_FALL   = 0;
    localparam integer FROM_WRITE  = 1;
    localparam integer FROM_REPEAT = 2;

    integer    k;
    integer    redo_cut;
    integer    redo_open;
    integer    redo_done;
    integer    after_second;
    realtime   t_from;
    realtime   t_redo;
    realtime   t_taken;
    reg [31:0] fill_value;
    reg [31:0] limit_value;

    // A fresh start for a trial: both registers hold values of their own,
    // and no reset, write or repeat is on record
    task automatic clear_trial();
        apb_write(FILL_TIMER, 32'h11);
        apb_write(CRD_LIMIT1, 32'h12);
        falls.delete();
        write_time.delete();
        write_word.delete();
        write_data.delete();
        repeat_asked.delete();
        repeat_taken.delete();
        repeat_word.delete();
        repeat_data.delete();
        ready_index = 0;
    endtask

    // Both registers read back after a pair of writes, FILL_TIMER then
    // CRD_LIMIT1, and each write judged
    task automatic pair_outcome(input string what);
        keep_trial();
        apb_read(FILL_TIMER);
        fill_value  = read_value;
        apb_read(CRD_LIMIT1);
        limit_value = read_value;
        judge(0, 32'h00, fill_value, {what, ", first write"});
        judge(1, 32'h20, limit_value, {what, ", second write"});
    endtask

    // The first write ends 1.0 ns after rst_n falls, so it is carried out
    // again after the reset. A second reset comes lag after the first
    // reset, after the repeat's write on clk or after the edge that
    // completes the repeat.
    task automatic two_resets(input realtime lag, input integer from, input [31:0] fill, input [31:0] limit);
        clear_trial();
        load_queue(0, 1'b1, FILL_TIMER, fill);
        load_queue(1, 1'b1, CRD_LIMIT1, limit);
        fork
            run_queue(2);
            begin
                @(posedge apb_pready);
                #(PCLK_NS - 1.0);
                clk_reset();
                t_from = falls[0];
                if (from == FROM_WRITE) begin
                    while (first_write(FILL_TIMER, fill, falls[0]) < 0.0) begin
                        @(posedge clk);
                    end
                    t_from = first_write(FILL_TIMER, fill, falls[0]);
                end else if (from == FROM_REPEAT) begin
                    wait_repeat_taken(t_from);
                end
                if (t_from + lag < $realtime) begin
                    error($sformatf("rst_n cannot fall %0.2f ns after %0.2f ns, at %0.2f ns", lag, t_from, $realtime));
                end else begin
                    #(t_from + lag - $realtime);
                end
                clk_reset();
            end
        join
    endtask

    // where the second reset of a trial fell against the first write's
    // repeat
    task automatic note_repeat(output realtime redo_write, output realtime redo_taken);
        redo_write = first_write(FILL_TIMER, trial_data[0], falls[0]);
        redo_taken = repeat_end(FILL_TIMER, trial_data[0], falls[0]);
        $display("  second rst_n %0.2f ns after the first; repeat written on clk at %0.2f ns, complete at %0.2f ns",
                 falls[1] - falls[0], redo_write, redo_taken);
    endtask

    initial begin
        repeat (4) @(posedge pclk);
        rst_assert  = 1'b0;
        prst_assert = 1'b0;
        repeat (6) @(posedge pclk);

        // The second reset 10 ns after the clk side carried out the first
        // write again, before the pclk side takes the acknowledgement. The
        // first write is carried out once more after the second reset.
        two_resets(10.0, FROM_WRITE, 32'h5A, 32'h33);
        pair_outcome("second rst_n 10.0 ns after the repeat's write on clk");
        note_repeat(t_redo, t_taken);
        if (t_redo < 0.0 || t_redo > falls[1] || t_taken >= 0.0 && t_taken < falls[1]) begin
            error("the second reset did not fall between the repeat's write on clk and its completion");
        end
        report("a second rst_n after the repeat's write on clk, before it is complete");

        // The second reset after the edge that completes the repeat, in the
        // next pclk cycle and two cycles later. Both clear the first write.
        two_resets(2.5, FROM_REPEAT, 32'h5B, 32'h34);
        pair_outcome("second rst_n 2.5 ns after the edge that completes the repeat");
        note_repeat(t_redo, t_taken);
        report("a second rst_n half a pclk cycle after the repeat is complete");

        two_resets(10.0, FROM_REPEAT, 32'h5C, 32'h35);
        pair_outcome("second rst_n 10.0 ns after the edge that completes the repeat");
        note_repeat(t_redo, t_taken);
        report("a second rst_n two pclk cycles after the repeat is complete");

        // The second reset at each 0.5 ns from the end of the first to past
        // the end of the second write
        redo_cut     = 0;
        redo_open    = 0;
        redo_done    = 0;
        after_second = 0;
        for (k = 0; k < 250; k = k + 1) begin
            two_resets(5.0 + 0.5 * k, FROM_FALL, 32'h40 + k % 64, 32'h80 + k % 64);
            pair_outcome($sformatf("second rst_n %0.2f ns after the first", falls[1] - falls[0]));
            t_redo  = first_write(FILL_TIMER, trial_data[0], falls[0]);
            t_taken = repeat_end(FILL_TIMER, trial_data[0], falls[0]);
            if (t_redo < 0.0 || t_redo > falls[1]) begin
                redo_cut = redo_cut + 1;
            end else if (t_taken < 0.0 || t_taken > falls[1]) begin
                redo_open = redo_open + 1;
            end else if (trial_end[1] > falls[1]) begin
                redo_done = redo_done + 1;
            end else begin
                after_second = after_second + 1;
            end
        end
        $display("%s", $sformatf({"two resets: the second came before the repeat's write on clk in %0d trials,",
                                  " between that write and the repeat's completion in %0d, after the completion",
                                  " in %0d, after the end of the second write in %0d"},
                                 redo_cut, redo_open, redo_done, after_second));
        if (redo_cut == 0 || redo_open == 0 || redo_done == 0 || after_second == 0) begin
            error("the second reset missed a part of the first write's repeat");
        end
        report("a second rst_n at every 0.5 ns after the first");

        $display("falls of rst_n within a setup time of a pclk edge: %0d, judged both ways: %0d",
                 setup_falls, near_edge);
        if (fails == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d failing tests", fails);
            $fatal(1, "fcvt_apb_reset_twice_tb failed");
        end
        $finish;
    end

endmodule
