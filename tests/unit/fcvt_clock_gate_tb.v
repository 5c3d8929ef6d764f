// ==========================================================================
// fcvt_clock_gate_tb.v : unit testbench of the switched clock gate
// ==========================================================================

`timescale 1ns / 1ps

module fcvt_clock_gate_tb;

    reg  clk = 1'b0;
    reg  rst = 1'b1;
    reg  test_enable = 1'b0;
    reg  enable = 1'b0;
    wire gated_clk;

    always #0.444 clk = ~clk;

    fcvt_clock_gate dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ----------------------------------------------------------------------
    // Flops on both clocks, as the design has them
    // ----------------------------------------------------------------------

    // enable is a clk register, as the power sequencer's sw_clk_en is
    reg  [15:0] pattern = 16'hB38F;
    reg  [7:0]  count;
    reg  [7:0]  sw_count = 8'd0;
    reg  [7:0]  sw_seen;
    reg  [7:0]  ao_seen;

    always @(posedge clk) begin
        if (rst) begin
            count   <= 8'd0;
            enable  <= 1'b0;
            pattern <= 16'hB38F;
        end else begin
            count   <= count + 8'd1;
            enable  <= pattern[0];
            pattern <= {pattern[0] ^ pattern[2] ^ pattern[3] ^ pattern[5], pattern[15:1]};
        end
    end

    always @(posedge gated_clk) begin
        sw_seen  <= count;
        sw_count <= sw_count + 8'd1;
    end

    always @(posedge clk) begin
        ao_seen <= sw_count;
    end

    // ----------------------------------------------------------------------
    // Reference: an edge passes when the gate was enabled in the low phase
    // before it, and every flop sees the values from before that edge
    // ----------------------------------------------------------------------

    integer    errors = 0;
    integer    edges = 0;
    integer    gated = 0;
    reg        open_low = 1'b0;
    reg [7:0]  count_before;
    reg [7:0]  sw_count_before;
    reg [7:0]  sw_expected;
    reg [7:0]  ao_expected;
    reg        checking = 1'b0;
    reg        passed;

    always @(negedge clk) begin
        #0.2;
        open_low        = enable | test_enable;
        count_before    = count;
        sw_count_before = sw_count;
    end

    always @(posedge clk) begin
        #0.1;
        if (checking) begin
            edges  = edges + 1;
            passed = open_low;
            if (passed) begin
                gated       = gated + 1;
                sw_expected = count_before;
            end
            ao_expected = sw_count_before;
            if (gated_clk !== passed) begin
                $display("ERROR edge %0d: gated clock %b, %b expected", edges, gated_clk, passed);
                errors = errors + 1;
            end
            if (sw_seen !== sw_expected) begin
                $display("ERROR edge %0d: gated flop took %0d, %0d expected", edges, sw_seen, sw_expected);
                errors = errors + 1;
            end
            if (ao_seen !== ao_expected) begin
                $display("ERROR edge %0d: clk flop took %0d, %0d expected", edges, ao_seen, ao_expected);
                errors = errors + 1;
            end
        end
    end

    // The gated clock never rises without clk in the same time step
    always @(posedge gated_clk) begin
        if (clk !== 1'b1) begin
            $display("ERROR gated clock rose while clk is %b", clk);
            errors = errors + 1;
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        test_enable = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
        test_enable = 1'b0;
        repeat (2) @(negedge clk);
        sw_expected = sw_seen;
        checking    = 1'b1;

        // Functional enable from a clk register
        repeat (500) @(negedge clk);

        // Test enable forces the gate on, changed in the low phase
        test_enable = 1'b1;
        repeat (100) @(negedge clk);
        test_enable = 1'b0;
        repeat (100) @(negedge clk);
        checking = 1'b0;

        $display("INFO %0d edges, %0d passed the gate", edges, gated);
        if (gated == 0 || gated == edges) begin
            $display("ERROR the enable pattern did not exercise the gate");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
            $fatal(1, "fcvt_clock_gate_tb failed");
        end
        $finish;
    end

endmodule
