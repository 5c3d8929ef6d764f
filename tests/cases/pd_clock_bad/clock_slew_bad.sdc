# ==========================================================================
# clock_slew_bad.sdc : a clock-path slew limit that no clock pin meets
# ==========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_max_transition -clock_path 1 [all_clocks]
