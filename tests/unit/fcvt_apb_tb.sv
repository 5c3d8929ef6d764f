// ==========================================================================
// fcvt_apb_tb.sv : unit testbench of the register interface
// ==========================================================================

`timescale 1ns/1ps

module fcvt_apb_tb;

    // ----------------------------------------------------------------------
    // Clocks and the unit
    // ----------------------------------------------------------------------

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

    reg  [11:0] status_in = 12'h000;
    reg  [39:0] cr_record = 40'h0102030405;
    reg  [11:0] bist_result = 12'h0A5;
    reg         crc_error = 1'b0;
    reg         retry_sent = 1'b0;

    // 200 MHz and 1.125 GHz, with no common edge pattern
    always #2.5 pclk = !pclk;
    always #0.444 clk = !clk;

    // Resets through the synchronizers of the top level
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
        .mode_bypass    (status_in[0]),
        .power_on       (status_in[1]),
        .pgood          (status_in[2]),
        .at_limit       (status_in[3]),
        .link_failed    (status_in[4]),
        .bist_busy      (status_in[5]),
        .bist_done      (status_in[6]),
        .bist_fail      (status_in[7]),
        .power_state    (status_in[11:8]),
        .cr_record      (cr_record),
        .bist_result    (bist_result),
        .crc_error      (crc_error),
        .retry_sent     (retry_sent)
    );

    integer errors = 0;
    integer start_errors = 0;
    integer fails = 0;

    task automatic check(input reg condition, input [8*56-1:0] what);
        begin
            if (!condition) begin
                $display("ERROR: %0s at %0t", what, $time);
                errors = errors + 1;
            end
        end
    endtask

    task automatic report(input [8*40-1:0] name);
        begin
            $display("%0s: %0s", errors == start_errors ? "PASS" : "FAIL", name);
            if (errors != start_errors) begin
                fails = fails + 1;
            end
            start_errors = errors;
        end
    endtask

    // ----------------------------------------------------------------------
    // Pulse counters and clk-reset watch
    // ----------------------------------------------------------------------

    integer load_pulses = 0;
    integer clear_pulses = 0;
    integer bist_pulses = 0;

    always @(posedge clk) begin
        if (crd_load) load_pulses = load_pulses + 1;
        if (link_clear) clear_pulses = clear_pulses + 1;
        if (bist_start) bist_pulses = bist_pulses + 1;
    end

    // pready is never set at a pclk edge that sees the clk side in reset
    reg rst_seen = 1'b1;

    always @(posedge pclk) begin
        rst_seen <= rst_pclk;
    end

    always @(negedge pclk) begin
        if (rst_seen && apb_pready) begin
            $display("ERROR: pready high while the clk side is in reset at %0t", $time);
            errors = errors + 1;
        end
        if (rst && !rst_pclk) begin
            $display("ERROR: clk reset not seen on pclk at %0t", $time);
            errors = errors + 1;
        end
    end

    // ----------------------------------------------------------------------
    // APB master
    // ----------------------------------------------------------------------

    reg  [31:0] read_value;
    reg         read_error;
    integer     wait_cycles;
    reg         aborted;
    realtime    t_complete;

    task automatic apb_access(input reg write, input [11:0] addr, input [31:0] data);
        begin
            @(posedge pclk);
            #0.1;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = write;
            apb_paddr   = addr;
            apb_pwdata  = data;
            @(posedge pclk);
            #0.1;
            apb_penable = 1'b1;
            wait_cycles = 0;
            aborted     = 1'b0;
            @(posedge pclk);
            while (!apb_pready && wait_cycles < 200 && !prst_assert && !prst) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            t_complete = $realtime;
            if (prst_assert || prst) begin
                aborted = 1'b1;
            end else begin
                check(apb_pready, "access completes");
                check(wait_cycles >= 3, "at least three cycles with pready low");
            end
            read_value = apb_prdata;
            read_error = apb_pslverr;
            #0.1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    task automatic apb_write(input [11:0] addr, input [31:0] data);
        apb_access(1'b1, addr, data);
    endtask

    task automatic apb_read(input [11:0] addr);
        apb_access(1'b0, addr, 32'd0);
    endtask

    task automatic expect_read(input [11:0] addr, input [31:0] value, input reg error);
        begin
            apb_read(addr);
            if (read_value !== value || read_error !== error) begin
                $display("ERROR: read 0x%03h gave 0x%08h err %0d, expected 0x%08h err %0d",
                         addr, read_value, read_error, value, error);
                errors = errors + 1;
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    integer  k;
    integer  a;
    realtime t_fall;
    realtime t_rise;
    realtime t_write;
    integer pulses_seen;
    reg [31:0] value;

    initial begin
        repeat (4) @(posedge pclk);
        rst_assert  = 1'b0;
        prst_assert = 1'b0;
        repeat (3) @(posedge pclk);

        // Reset values, identifier and read-only registers
        expect_read(12'h000, 32'h0, 1'b0);
        expect_read(12'h00C, 32'h0004_0200, 1'b0);
        expect_read(12'h010, 32'h20, 1'b0);
        expect_read(12'h020, 32'h20, 1'b0);
        expect_read(12'h07C, 32'h4643_5654, 1'b0);
        expect_read(12'h07F, 32'h4643_5654, 1'b0);
        status_in = 12'h5A7;
        expect_read(12'h004, 32'h5A7, 1'b0);
        expect_read(12'h030, 32'h05, 1'b0);
        expect_read(12'h040, 32'h01, 1'b0);
        expect_read(12'h060, 32'h0A5, 1'b0);
        check(cfg_timeout == 12'h200 && cfg_tries == 4'd4 && cfg_limit == {5{8'h20}}, "reset configuration");
        report("reset values and read-only registers");

        // Writes and reads
        apb_write(12'h008, 32'hFFFF_FF3C);
        expect_read(12'h008, 32'h3C, 1'b0);
        check(cfg_fill_timer == 8'h3C, "fill timer output");
        apb_write(12'h00C, 32'h0007_0123);
        expect_read(12'h00C, 32'h0007_0123, 1'b0);
        apb_write(12'h00C, 32'h0000_0123);
        check(cfg_tries == 4'd1, "TRIES 0 taken as 1");
        for (k = 0; k < 5; k = k + 1) begin
            apb_write(12'h010 + 4*k, 32'h10 + k);
        end
        for (k = 0; k < 5; k = k + 1) begin
            expect_read(12'h010 + 4*k, 32'h10 + k, 1'b0);
        end
        check(cfg_limit == 40'h14_13_12_11_10, "limit outputs");
        apb_write(12'h000, 32'h3);
        expect_read(12'h000, 32'h3, 1'b0);
        check(cfg_mode_req && cfg_power_req, "mode and power requests");
        apb_write(12'h004, 32'hFFFF_FFFF);
        check(read_error == 1'b0, "write to a read-only register is no error");
        expect_read(12'h004, 32'h5A7, 1'b0);
        apb_write(12'h07C, 32'h0);
        expect_read(12'h07C, 32'h4643_5654, 1'b0);
        report("write and read");

        // Pulses read as zero
        pulses_seen = load_pulses + clear_pulses + bist_pulses;
        apb_write(12'h000, 32'h10F);
        check(load_pulses + clear_pulses + bist_pulses == pulses_seen + 3, "one pulse each");
        expect_read(12'h000, 32'h3, 1'b0);
        report("command pulses");

        // Unmapped addresses
        a = 12'h024;
        expect_read(a, 32'h0, 1'b1);
        expect_read(12'h044, 32'h0, 1'b1);
        expect_read(12'h058, 32'h0, 1'b1);
        expect_read(12'h064, 32'h0, 1'b1);
        expect_read(12'h080, 32'h0, 1'b1);
        expect_read(12'hFFC, 32'h0, 1'b1);
        apb_write(12'h100, 32'h1);
        check(read_error == 1'b1, "unmapped write errors");
        expect_read(12'h000, 32'h3, 1'b0);
        report("unmapped addresses");

        // Counters: increment, saturation, and a write that meets an increment
        for (k = 0; k < 10; k = k + 1) begin
            @(posedge clk);
            #0.05;
            crc_error  = 1'b1;
            retry_sent = (k % 2) == 0;
            @(posedge clk);
            #0.05;
            crc_error  = 1'b0;
            retry_sent = 1'b0;
        end
        expect_read(12'h050, 32'd10, 1'b0);
        expect_read(12'h054, 32'd5, 1'b0);
        apb_write(12'h050, 32'hFFFE);
        for (k = 0; k < 4; k = k + 1) begin
            @(posedge clk);
            #0.05;
            crc_error = 1'b1;
            @(posedge clk);
            #0.05;
            crc_error = 1'b0;
        end
        expect_read(12'h050, 32'hFFFF, 1'b0);
        report("counters and saturation");

        fork
            apb_write(12'h054, 32'h0100);
            begin
                // Raise an increment exactly in the cycle of the write
                @(posedge clk);
                while (!(dut.do_write && dut.word == 10'h015)) begin
                    @(posedge clk);
                    #0.05;
                end
                retry_sent = 1'b1;
                @(posedge clk);
                #0.05;
                retry_sent = 1'b0;
            end
        join
        expect_read(12'h054, 32'h0100, 1'b0);
        report("write wins over an increment");

        // Reset of the clk side alone at every point of a write
        for (k = 0; k < 24; k = k + 1) begin
            apb_write(12'h008, 32'h11);
            fork
                apb_write(12'h008, 32'h40 + k);
                begin
                    @(posedge pclk);
                    repeat (k) @(posedge clk);
                    #0.05;
                    rst_assert = 1'b1;
                    repeat (3) @(posedge clk);
                    #0.05;
                    rst_assert = 1'b0;
                end
            join
            // An access in the first cycle after the reset
            apb_read(12'h008);
            if (read_value !== 32'h40 + k && read_value !== 32'h0) begin
                $display("ERROR: clk reset at %0d left FILL_TIMER 0x%0h", k, read_value);
                errors = errors + 1;
            end
            if (read_value === 32'h0) begin
                // The write finished pulses_seen the reset cleared the register;
                // the access itself must have completed first
                apb_write(12'h008, 32'h40 + k);
                expect_read(12'h008, 32'h40 + k, 1'b0);
            end
        end
        report("reset of the clk side mid-transfer");

        // The same at every 0.1 ns of a write, judged against the pclk edge
        // that completes it: a write that rst_n meets ends after the reset
        // and takes effect, one that ended first is cleared by the reset
        for (k = 0; k < 400; k = k + 1) begin
            apb_write(12'h008, 32'h11);
            fork
                apb_write(12'h008, 32'h40 + k % 64);
                begin
                    @(posedge pclk);
                    #(0.05 + 0.1 * k);
                    rst_assert = 1'b1;
                    t_fall     = $realtime;
                    repeat (4) @(posedge clk);
                    #0.05;
                    rst_assert = 1'b0;
                    t_rise     = $realtime;
                end
            join
            t_write = t_complete;
            apb_read(12'h008);
            if (t_fall < t_write && read_value !== 32'h40 + k % 64) begin
                $display("ERROR: write met rst_n %0.2f ns into it: FILL_TIMER 0x%0h, 0x%0h expected",
                         0.05 + 0.1 * k, read_value, 32'h40 + k % 64);
                errors = errors + 1;
            end
            if (t_fall < t_write && t_write < t_rise) begin
                $display("ERROR: write met rst_n %0.2f ns into it and ended during the reset",
                         0.05 + 0.1 * k);
                errors = errors + 1;
            end
            if (t_fall > t_write && read_value !== 32'h0) begin
                $display("ERROR: write ended before rst_n at %0.2f ns: FILL_TIMER 0x%0h after the reset",
                         0.05 + 0.1 * k, read_value);
                errors = errors + 1;
            end
        end
        report("reset of the clk side at every offset");

        // Reset of the pclk side alone at every clk cycle of a write. CTRL
        // must never take the data of the cut write.
        apb_write(12'h000, 32'h2);
        for (k = 0; k < 36; k = k + 1) begin
            apb_write(12'h008, 32'h22);
            fork
                apb_write(12'h008, 32'h80 + k);
                begin
                    @(posedge pclk);
                    repeat (k) @(posedge clk);
                    #0.1;
                    prst_assert = 1'b1;
                    @(posedge pclk);
                    #0.1;
                    prst_assert = 1'b0;
                end
            join
            #0.1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            // An access in the first cycle after the reset; the cut write
            // either happened whole or not at all
            apb_read(12'h008);
            if (read_value !== 32'h22 && read_value !== 32'h80 + k) begin
                $display("ERROR: pclk reset at %0d left FILL_TIMER 0x%0h", k, read_value);
                errors = errors + 1;
            end
            apb_write(12'h008, 32'h33);
            expect_read(12'h008, 32'h33, 1'b0);
            expect_read(12'h000, 32'h2, 1'b0);
        end
        report("reset of the pclk side mid-transfer");

        // Both resets together
        fork
            apb_write(12'h008, 32'h55);
            begin
                repeat (3) @(posedge pclk);
                #0.1;
                prst_assert = 1'b1;
                rst_assert  = 1'b1;
                repeat (2) @(posedge pclk);
                #0.1;
                prst_assert = 1'b0;
                rst_assert  = 1'b0;
            end
        join
        #0.1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        expect_read(12'h008, 32'h0, 1'b0);
        apb_write(12'h008, 32'h66);
        expect_read(12'h008, 32'h66, 1'b0);
        report("both resets together");

        if (fails == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d failing tests", fails);
            $fatal(1, "fcvt_apb_tb failed");
        end
        $finish;
    end

endmodule
