// ==========================================================================
// fcvt_credit_tb.sv : unit testbench of the credit counters
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_credit_tb;

    // ----------------------------------------------------------------------
    // Clock, reset and device under test
    // ----------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [4:0]  crd_valid = '0;
    logic [19:0] crd_count = '0;
    logic [19:0] pk_take_count = '0;
    logic [19:0] bp_take_count = '0;
    logic [39:0] cfg_limit = {8'd20, 8'd40, 8'd60, 8'd80, 8'd100};
    logic        crd_load = 1'b0;
    logic [19:0] sw_ret_count = '0;
    logic        mode_bypass = 1'b0;
    logic        grant_conv = 1'b0;
    logic        grant_byp = 1'b0;

    wire  [39:0] cr_record;
    wire  [4:0]  cr_ret_valid;
    wire  [19:0] cr_ret_count;
    wire         at_limit;
    wire  [4:0]  dev_crd_valid;
    wire  [19:0] dev_crd_count;

    always #0.444 clk = ~clk;

    fcvt_credit dut (.*);

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            $display("ERROR cycle %0d: %s", cycle, what);
            errors++;
        end else begin
            $display("ok: %s", what);
        end
    endtask

    function automatic int record(input int c);
        return int'(cr_record[8*c +: 8]);
    endfunction

    // Device credits seen at the merge, summed per class
    int device_total [5];
    int device_cycles [$];
    always @(posedge clk) begin
        for (int c = 0; c < 5; c++) begin
            if (dev_crd_valid[c]) begin
                device_total[c] += int'(dev_crd_count[4*c +: 4]);
                device_cycles.push_back(cycle);
            end
            if (dev_crd_valid[c] != (dev_crd_count[4*c +: 4] != 0)) begin
                $display("ERROR cycle %0d: class %0d valid without count", cycle, c);
                errors++;
            end
        end
    end

    task automatic clear_totals();
        for (int c = 0; c < 5; c++) device_total[c] = 0;
        device_cycles.delete();
    endtask

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    int return_cycle;

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        check(cr_record == cfg_limit && at_limit, "counters load the limits at reset");

        // Takes in convert mode, returns through the port register
        pk_take_count = {4'd1, 4'd2, 4'd3, 4'd4, 4'd5};
        bp_take_count = {5{4'd9}};
        @(negedge clk);
        pk_take_count = '0;
        bp_take_count = '0;
        @(negedge clk);
        check(record(0) == 95 && record(4) == 19, "convert takes count down");
        check(!at_limit, "at_limit falls");
        crd_valid = 5'b10001;
        crd_count = {4'd1, 4'd7, 4'd7, 4'd7, 4'd5};
        @(negedge clk);
        crd_valid = '0;
        check(cr_ret_valid == 5'b10001 && cr_ret_count[3:0] == 4'd5, "returns shown to the packer");
        @(negedge clk);
        check(record(0) == 100 && record(4) == 20 && record(1) == 76, "returns count up where valid");

        // The load wins over a take and a return in the same cycle
        pk_take_count = {5{4'd3}};
        @(negedge clk);
        crd_load      = 1'b1;
        crd_valid     = 5'b11111;
        crd_count     = {5{4'd2}};
        @(negedge clk);
        crd_load      = 1'b0;
        crd_valid     = '0;
        pk_take_count = '0;
        @(negedge clk);
        @(negedge clk);
        check(record(0) == 100 + 2 && record(3) == 40 + 2,
              "load wins; only the later return counts");
        crd_load = 1'b1;
        @(negedge clk);
        crd_load = 1'b0;
        @(negedge clk);
        @(negedge clk);
        check(at_limit, "at_limit after a load");

        // Bypass takes
        mode_bypass   = 1'b1;
        pk_take_count = {5{4'd7}};
        bp_take_count = {5{4'd1}};
        @(negedge clk);
        pk_take_count = '0;
        bp_take_count = '0;
        @(negedge clk);
        check(record(2) == 59, "bypass mode counts bypass takes");
        crd_valid = 5'b11111;
        crd_count = {5{4'd1}};
        @(negedge clk);
        crd_valid = '0;
        mode_bypass = 1'b0;
        repeat (3) @(negedge clk);

        // Convert grant of 64/32/64/64/32, with queue returns merged
        clear_totals();
        grant_conv = 1'b1;
        @(negedge clk);
        grant_conv = 1'b0;
        repeat (3) @(negedge clk);
        sw_ret_count = {5{4'd15}};
        @(negedge clk);
        sw_ret_count = '0;
        repeat (12) @(negedge clk);
        check(device_total[0] == 64 + 15 && device_total[1] == 32 + 15 && device_total[2] == 64 + 15
              && device_total[3] == 64 + 15 && device_total[4] == 32 + 15,
              "convert grant plus queue returns reach the device");

        // Bypass grant of the record, then fabric returns two cycles after the pins
        clear_totals();
        mode_bypass = 1'b1;
        grant_byp   = 1'b1;
        @(negedge clk);
        grant_byp   = 1'b0;
        repeat (20) @(negedge clk);
        check(device_total[0] == 100 && device_total[4] == 20, $sformatf("bypass grant of the record (%0d %0d %0d %0d %0d)", device_total[0], device_total[1], device_total[2], device_total[3], device_total[4]));
        clear_totals();
        crd_valid    = 5'b00001;
        crd_count    = {16'd0, 4'd9};
        return_cycle = cycle;
        @(negedge clk);
        crd_valid    = '0;
        repeat (4) @(negedge clk);
        // The ingress port register adds the second cycle
        check(device_total[0] == 9 && device_cycles.size() == 1 && device_cycles[0] == return_cycle + 1,
              "fabric return passed on in the next cycle, for the ingress register");

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_credit_tb failed");
        end
        $finish;
    end

endmodule
