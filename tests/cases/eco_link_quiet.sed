# ==========================================================================
# eco_link_quiet.sed : mode controller that no longer waits for a quiet link
# ==========================================================================

# Applied after mode_drain_idle.sed, so that a change to bypass can land
# while the device still sends the lines of a data class.
s/(pk_idle || iso) && bp_idle && eg_idle;/(pk_idle || iso) \&\& eg_idle;/
