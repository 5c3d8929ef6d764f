# ==========================================================================
# eco_gl_read_pend.sed : S2M NDR macro reads never reach the head
# ==========================================================================

# The D pin of u_hdrq0.read_pend is tied low, so that words read from the
# class's macro are dropped. The instance keeps its name through synthesis
# and layout, and the pin stands on its own line in both netlists.
/\\u_hdrq0\.read_pend\$_SDFF_PP0_ /,/;/s/\.D([^)]*)/.D(1'b0)/
