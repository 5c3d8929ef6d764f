# ==========================================================================
# eco_apb_pready_reset.sed : apb_pready held high through a clk reset
# ==========================================================================

# Bad input of the window of apb_pready at a clk reset: the ECO register
# interface with apb_pready high from the second pclk edge after rst_n
# falls until the pclk side has seen the reset end.
s/^    assign apb_pready = ready;$/    assign apb_pready = ready || rst_seen;/
