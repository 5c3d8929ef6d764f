# ==========================================================================
# eco_apb_tb.sed : register interface unit testbench for the ECO reset rule
# ==========================================================================

# The pclk side of the ECO reads the clk reset through a synchronizer and
# drives apb_pready from a register, so apb_pready can still be set at the
# first two pclk edges after rst_n falls (three when rst_n falls within a
# setup time of an edge), never later while the clk side is in reset. The
# watch of the release 1.0 testbench, which allowed no such edge, takes
# that window instead. A write that ends in the first edges after rst_n
# falls is now legal, so the check that no write ends during the reset
# goes, and the window covers what remains of it.
/^    \/\/ pready is never set at a pclk edge that sees the clk side in reset$/,/^    always @(negedge pclk) begin$/c\
    // pready may still be set at the first two pclk edges that see rst_n\
    // low, or at the third when rst_n fell within 0.03 ns of the first.\
    // Later it stays low while the clk side is in reset.\
    integer  rst_edge = 1000;\
    integer  last_allowed = 2;\
    reg      fall_pending = 1'b0;\
    reg      clk_side_reset = 1'b1;\
    realtime t_assert = 0.0;\
\
    always @(posedge rst_assert) begin\
        fall_pending = 1'b1;\
        t_assert     = $realtime;\
    end\
\
    always @(posedge pclk) begin\
        if (fall_pending) begin\
            rst_edge     = 1;\
            last_allowed = ($realtime - t_assert < 0.03) ? 3 : 2;\
            fall_pending = 1'b0;\
        end else if (rst_edge < 1000) begin\
            rst_edge = rst_edge + 1;\
        end\
        clk_side_reset = rst;\
    end\
\
    always @(negedge pclk) begin
/^        if (rst_seen && apb_pready) begin$/,/^        end$/c\
        if (apb_pready && clk_side_reset && rst_edge > last_allowed) begin\
            $display("ERROR: pready set at pclk edge %0d of a clk reset, with the clk side in reset, at %0t",\
                     rst_edge, $time);\
            errors = errors + 1;\
        end
/^            if (t_fall < t_write && t_write < t_rise) begin$/,/^            end$/d
