# ==========================================================================
# eco_load_bypass.sed : CRD_LOAD taken in bypass mode
# ==========================================================================

# Bad input of the CRD_LOAD case in bypass mode: the ECO design with the
# load passed to the counters of record whatever the mode.
s/^    assign crd_load_conv = crd_load & ~mode_bypass;$/    assign crd_load_conv = crd_load;/
