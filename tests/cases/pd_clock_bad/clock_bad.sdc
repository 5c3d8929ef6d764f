# ==========================================================================
# clock_bad.sdc : one propagated clock for the clock check test case
# ==========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
