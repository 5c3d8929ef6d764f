# ==========================================================================
# eco_load_late_reset.sed : packer whose sw_rst clears the late load
# ==========================================================================

# Bad input of the CRD_LOAD cases in sw_rst: the ECO packer with its late
# load cleared while sw_rst is high, as in the first form of the mend. A
# load in the last cycle of sw_rst then leaves the local copy at zero.
/^        load_late <= cr_load;$/d
s/^            take_prev <= 20'd0;$/&\n            load_late <= 1'b0;/
s/^            take_prev <= take;$/&\n            load_late <= cr_load;/
