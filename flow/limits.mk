# ==========================================================================
# limits.mk : bounds of the project's own checks of the final layout
# ==========================================================================

# SLVT share of the standard cells (plan, Vt)
FCVT_SLVT_MAX_PCT       = 32

# Utilization of PD_SW against the always-on area, in points (DR-13)
FCVT_REGION_APART_PCT   = 10

# Register clock pins of each clock, at every corner, without derates:
# spread of arrivals, and latest arrival. The derivation is in the route
# run record.
FCVT_CLOCK_SKEW_PS      = 30
FCVT_CLOCK_INSERTION_PS = 355
