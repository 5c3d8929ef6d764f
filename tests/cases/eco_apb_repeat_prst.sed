# ==========================================================================
# eco_apb_repeat_prst.sed : repeat that outlives a pclk reset
# ==========================================================================

# Bad input of the pclk reset during a repeat: the ECO register interface
# whose pclk side keeps a repeat through a reset of pclk and asks for it
# again once the reset ends.
s/^            p_state      <= P_IDLE;$/            p_state      <= redo ? P_AGAIN : P_IDLE;/
/^            redo         <= 1'b0;$/d
