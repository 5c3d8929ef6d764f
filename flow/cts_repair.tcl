# ==========================================================================
# cts_repair.tcl : setup and hold repair behind the clock trees
# ==========================================================================

# The port budgets follow the mean clock arrival once the tree is built,
# so the constraints are read again in every mode with the tree in place.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] macro_hold.tcl]

estimate_parasitics -placement
fcvt_report_modes "Timing by mode behind the clock trees, before repair (placement wires)"
report_clock_skew -digits 1

# --------------------------------------------------------------------------
# Repair at the slow and fast corners
# --------------------------------------------------------------------------

repair_timing_helper
source [file join [file dirname [info script]] fence_cells.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
fcvt_report_modes "Timing by mode behind the clock trees, after repair (placement wires)"

# --------------------------------------------------------------------------
# Domains
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] place_report.tcl]
