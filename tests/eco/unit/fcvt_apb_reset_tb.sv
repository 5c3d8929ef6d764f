// ==========================================================================
// fcvt_apb_reset_tb.sv : clk reset racing the end of APB accesses
// ==========================================================================

`timescale 1ns/1ps

module fcvt_apb_reset_tb;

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
    // Later it stays low while the clk side is in reset. The count starts
    // at the first fall, since rst_n is low from time zero.
    integer  rst_edge = 0;
    integer  last_allowed = 2;
    integer  setup_falls = 0;
    reg      fall_pending = 1'b0;
    reg      clk_side_reset = 1'b1;
    reg      pclk_side_reset = 1'b1;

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
        end else if (rst_edge > 0 && rst_edge < 1000) begin
            rst_edge = rst_edge + 1;
        end
        clk_side_reset  = rst;
        pclk_side_reset = prst;
    end

    always @(negedge pclk) begin
        if (apb_pready && clk_side_reset && rst_edge > last_allowed) begin
            error($sformatf("apb_pready set at pclk edge %0d after rst_n fell, with the clk side in reset",
                            rst_edge));
        end

        // low through a reset of pclk
        if (apb_pready && pclk_side_reset) begin
            error("apb_pready set with the pclk side in reset");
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

    // A write whose transfer ended before every fall of rst_n in the trial
    // is complete, so it is carried out no more and its register returns to
    // the reset value. One that ended after a fall is carried out exactly
    // once after the last fall before its end. Its register then holds the
    // data unless a later reset came after that write. Within a setup time
    // of the closing edge, either outcome may occur.
    integer near_edge = 0;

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

    task automatic judge(input integer i, input [31:0] reset_value, input [31:0] value, input string what);
        realtime t_end;
        integer  last;
        integer  count;
        integer  earlier;
        integer  near;
        reg [31:0] expected;
        t_end = trial_end[i];
        last  = -1;
        near  = -1;
        foreach (falls[f]) begin
            if (falls[f] > t_end - SETUP_NS && falls[f] < t_end + SETUP_NS) begin
                near = f;
            end
            if (falls[f] < t_end) begin
                last = f;
            end
        end
        if (near >= 0) begin
            count = writes_after(trial_addr[i], trial_data[i], falls[near]);
            if (count == 0 && value === reset_value || count == 1 && value === trial_data[i]) begin
                near_edge = near_edge + 1;
                return;
            end
        end
        earlier = writes_after(trial_addr[i], trial_data[i], -1.0) - writes_after(trial_addr[i], trial_data[i], falls[0]);
        if (last < 0) begin
            count = writes_after(trial_addr[i], trial_data[i], falls[0]);
            if (count != 0 || value !== reset_value || earlier != 1) begin
                error($sformatf({"%s: write of 0x%02h ended %0.2f ns before rst_n fell, carried out %0d times",
                                 " before the reset (1 expected) and %0d after it (0 expected), reads 0x%02h",
                                 " (0x%02h expected)"},
                                what, trial_data[i], falls[0] - t_end, earlier, count, value, reset_value));
            end
            return;
        end
        count    = writes_after(trial_addr[i], trial_data[i], falls[last]);
        expected = first_write(trial_addr[i], trial_data[i], falls[last]) < falls[falls.size() - 1] ?
                   reset_value : trial_data[i];
        if (count != 1 || value !== expected || earlier > 1) begin
            error($sformatf({"%s: write of 0x%02h ended at pclk edge %0d after rst_n fell (%0.2f ns after it),",
                             " carried out %0d times after the reset (1 expected), reads 0x%02h (0x%02h expected)"},
                            what, trial_data[i], edge_of(t_end, falls[last]), t_end - falls[last], count, value,
                            expected));
        end
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    integer    k;
    integer    trials;
    integer    in_ready;
    integer    past_end;
    realtime   lead;
    realtime   t_close;
    reg [31:0] fill_value;
    reg [31:0] limit_value;

    // A fresh start for a trial: both registers hold values of their own,
    // and no reset or write is on record
    task automatic clear_trial();
        apb_write(FILL_TIMER, 32'h11);
        apb_write(CRD_LIMIT1, 32'h12);
        falls.delete();
        write_time.delete();
        write_word.delete();
        write_data.delete();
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

    // the fall of rst_n while apb_pready of an access was high, and after
    // the end of the second access
    task automatic note_cover();
        foreach (falls[f]) begin
            if (falls[f] > trial_ready[0] && falls[f] < trial_end[0] ||
                falls[f] > trial_ready[1] && falls[f] < trial_end[1]) begin
                in_ready = in_ready + 1;
            end
            if (falls[f] > trial_end[1]) begin
                past_end = past_end + 1;
            end
        end
    endtask

    initial begin
        repeat (4) @(posedge pclk);
        rst_assert  = 1'b0;
        prst_assert = 1'b0;
        repeat (6) @(posedge pclk);

        // Write FILL_TIMER = 0x5A, rst_n falls 1.0 ns before the edge after
        // the one at which apb_pready rises, and a write of 0x33 follows at
        // once
        clear_trial();
        load_queue(0, 1'b1, FILL_TIMER, 32'h5A);
        load_queue(1, 1'b1, FILL_TIMER, 32'h33);
        fork
            run_queue(2);
            begin
                @(posedge apb_pready);
                t_close = $realtime + PCLK_NS;
                #(PCLK_NS - 1.0);
                clk_reset();
            end
        join
        if (queue_end[0] < t_close - 0.01 || queue_end[0] > t_close + 0.01) begin
            error($sformatf("the first write ended at %0.2f ns, not at the edge after apb_pready rose (%0.2f ns)",
                            queue_end[0], t_close));
        end
        if (writes_after(FILL_TIMER, 32'h5A, t_fall) != 1 || writes_after(FILL_TIMER, 32'h33, t_fall) != 1) begin
            error($sformatf("after the reset the write of 0x5A was carried out %0d times and that of 0x33 %0d times, once each expected",
                            writes_after(FILL_TIMER, 32'h5A, t_fall), writes_after(FILL_TIMER, 32'h33, t_fall)));
        end
        if (first_write(FILL_TIMER, 32'h5A, t_fall) > first_write(FILL_TIMER, 32'h33, t_fall)) begin
            error("the write of 0x5A was carried out after that of 0x33");
        end
        apb_read(FILL_TIMER);
        if (read_value !== 32'h33) begin
            error($sformatf("FILL_TIMER reads 0x%02h after the write that followed the reset, 0x33 expected",
                            read_value));
        end
        report("rst_n 1.0 ns before the closing edge, seen through 1.5 ns");

        // rst_n at each 0.1 ns of the pclk cycle before the closing edge, and
        // within a setup time either side of it
        trials = 0;
        for (k = -1; k < 51; k = k + 1) begin
            lead = (k < 0) ? -0.01 : (k == 50) ? 0.01 : 0.05 + 0.1 * k;
            clear_trial();
            load_queue(0, 1'b1, FILL_TIMER, 32'h40 + k + 1);
            load_queue(1, 1'b1, CRD_LIMIT1, 32'h80 + k + 1);
            fork
                run_queue(2);
                begin
                    @(posedge apb_pready);
                    #(PCLK_NS - lead);
                    clk_reset();
                end
            join
            pair_outcome($sformatf("rst_n %0.2f ns before the closing edge", lead));
            trials = trials + 1;
        end
        $display("closing edge: %0d trials, %0d judged within a setup time of the edge", trials, near_edge);
        if (near_edge == 0) begin
            error("no trial put rst_n within a setup time of the closing edge");
        end
        report("rst_n in the last pclk cycle of a write, back-to-back write after it");

        // rst_n at each 0.1 ns from the setup of the first write to past the
        // end of the second
        trials   = 0;
        in_ready = 0;
        past_end = 0;
        for (k = 0; k < 800; k = k + 1) begin
            clear_trial();
            load_queue(0, 1'b1, FILL_TIMER, 32'h40 + k % 64);
            load_queue(1, 1'b1, CRD_LIMIT1, 32'h80 + k % 64);
            fork
                run_queue(2);
                begin
                    @(posedge pclk);
                    #(0.05 + 0.1 * k);
                    clk_reset();
                end
            join
            pair_outcome($sformatf("rst_n %0.2f ns after the setup edge", 0.05 + 0.1 * k));
            note_cover();
            trials = trials + 1;
        end
        $display("every offset: %0d trials, rst_n fell with apb_pready high in %0d, after the second write in %0d",
                 trials, in_ready, past_end);
        if (in_ready == 0 || past_end == 0) begin
            error("the offsets missed the cycles with apb_pready high or the end of the second write");
        end
        report("rst_n at every 0.1 ns of two back-to-back writes");

        // rst_n held for 60 clk edges, ten pclk cycles, at each 0.5 ns of two
        // back-to-back writes, so that the clk side is still in reset for
        // some edges after the first two
        in_ready = 0;
        past_end = 0;
        for (k = 0; k < 160; k = k + 1) begin
            clear_trial();
            load_queue(0, 1'b1, FILL_TIMER, 32'h40 + k % 64);
            load_queue(1, 1'b1, CRD_LIMIT1, 32'h80 + k % 64);
            fork
                run_queue(2);
                begin
                    @(posedge pclk);
                    #(0.05 + 0.5 * k);
                    clk_reset(60);
                end
            join
            pair_outcome($sformatf("rst_n for 60 clk edges from %0.2f ns after the setup edge", 0.05 + 0.5 * k));
            note_cover();
        end
        $display("long resets: rst_n fell with apb_pready high in %0d trials, after the second write in %0d",
                 in_ready, past_end);
        if (in_ready == 0 || past_end == 0) begin
            error("the long resets missed the cycles with apb_pready high or the end of the second write");
        end
        report("rst_n for ten pclk cycles at every 0.5 ns of two back-to-back writes");

        // A read behind a write returns the written value, unless the write
        // ended before rst_n fell and the read after it, when the reset
        // value may be read as well
        for (k = 0; k < 400; k = k + 1) begin
            clear_trial();
            load_queue(0, 1'b1, FILL_TIMER, 32'h40 + k % 64);
            load_queue(1, 1'b0, FILL_TIMER, 32'h0);
            fork
                run_queue(2);
                begin
                    @(posedge pclk);
                    #(0.05 + 0.2 * k);
                    clk_reset();
                end
            join
            keep_trial();
            apb_read(FILL_TIMER);
            judge(0, 32'h00, read_value, $sformatf("rst_n %0.2f ns after the setup edge, write", 0.05 + 0.2 * k));
            if (trial_rdata[1] !== trial_data[0] &&
                !(trial_end[0] < falls[0] && trial_end[1] > falls[0] && trial_rdata[1] === 32'h0)) begin
                error($sformatf("rst_n %0.2f ns after the setup edge: the read behind the write of 0x%02h returned 0x%02h",
                                0.05 + 0.2 * k, trial_data[0], trial_rdata[1]));
            end
        end
        report("rst_n at every 0.2 ns of a write and a read back to back");

        $display("falls of rst_n within a setup time of a pclk edge: %0d", setup_falls);
        if (fails == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d failing tests", fails);
            $fatal(1, "fcvt_apb_reset_tb failed");
        end
        $finish;
    end

endmodule
