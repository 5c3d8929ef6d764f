# ==========================================================================
# eco_credit_tb.sed : credit counter unit testbench for the ECO 1.1 counters
# ==========================================================================

# A write of CTRL.CRD_LOAD no longer sets the counters to the limits. It moves
# each counter by the change of its limit since the last reset or load, on
# top of the take and the return of its cycle. The load checks of the
# release 1.0 testbench are replaced by checks of that rule, which end with
# every credit back and the limits as before, so the bypass checks that
# follow see the same counters.
/^        \/\/ The load wins over a take and a return in the same cycle$/,/^        check(at_limit, "at_limit after a load");$/c\
        // A load moves each counter by the change of its limit, and the\
        // take and the return of its cycle count as well\
        pk_take_count = {5{4'd3}};\
        crd_valid     = 5'b11111;\
        crd_count     = {5{4'd2}};\
        @(negedge clk);\
        crd_load      = 1'b1;\
        crd_valid     = '0;\
        cfg_limit     = {8'd20, 8'd40, 8'd60, 8'd70, 8'd110};\
        @(negedge clk);\
        crd_load      = 1'b0;\
        pk_take_count = '0;\
        @(negedge clk);\
        check(record(0) == 110 - 4 && record(1) == 70 - 8 && record(2) == 60 - 7 && record(3) == 40 - 6\
              && record(4) == 20 - 4, "load, take and return in one cycle all count");\
        check(!at_limit, "at_limit low with credits in use after a load");\
\
        // A second load of the same limits moves no counter\
        crd_valid     = 5'b11111;\
        crd_count     = {5{4'd1}};\
        @(negedge clk);\
        crd_valid     = '0;\
        crd_load      = 1'b1;\
        @(negedge clk);\
        crd_load      = 1'b0;\
        @(negedge clk);\
        check(record(0) == 110 - 3 && record(1) == 70 - 7 && record(2) == 60 - 6 && record(3) == 40 - 5\
              && record(4) == 20 - 3, "a second load of the same limits keeps the credits in use");\
\
        // The credits in use come back\
        crd_valid     = 5'b11111;\
        crd_count     = {4'd3, 4'd5, 4'd6, 4'd7, 4'd3};\
        @(negedge clk);\
        crd_valid     = '0;\
        @(negedge clk);\
        @(negedge clk);\
        check(record(0) == 110 && record(1) == 70 && at_limit, "at_limit once the credits in use are back");\
\
        // The old limits loaded again with no credit in use\
        cfg_limit     = {8'd20, 8'd40, 8'd60, 8'd80, 8'd100};\
        crd_load      = 1'b1;\
        @(negedge clk);\
        crd_load      = 1'b0;\
        @(negedge clk);\
        @(negedge clk);\
        check(record(0) == 100 && record(1) == 80 && record(2) == 60 && record(3) == 40 && record(4) == 20\
              && at_limit, "at_limit after a load of the old limits");

# Each counter of record is nine bits with a sign, and a new output gives
# each counter as CRD_COUNTn reads it. cr_record is connected by name and
# read at the width of the port, so that the testbench also runs on a copy
# of the design whose counters are eight bits without a sign.
s/^    wire  \[39:0\] cr_record;$/    wire  [44:0] cr_record;\
    wire  [39:0] cr_count;/
s/^    fcvt_credit dut (\.\*);$/    fcvt_credit dut (.cr_record (cr_record), .*);/
/^        return int'(cr_record\[8\*c +: 8\]);$/c\
        if ($bits(dut.cr_record) == 45) begin\
            return int'($signed(cr_record[9*c +: 9]));\
        end\
        return int'(cr_record[8*c +: 8]);
s/^        check(cr_record == cfg_limit && at_limit, "counters load the limits at reset");$/        check(record(0) == 100 \&\& record(1) == 80 \&\& record(2) == 60 \&\& record(3) == 40 \&\& record(4) == 20\
              \&\& at_limit, "counters load the limits at reset");/
