# ==========================================================================
# place_repair.tcl : setup repair of the global placement in every mode
# ==========================================================================

# The stock flow repairs timing only after the clock tree. Setup is
# repaired here on the global placement, against every mode at the slow
# corner with ideal clocks, before the cells are legalized. Hold waits for
# the tree.

source [file join [file dirname [info script]] modes.tcl]

# The band of limited density in front of the pending image serves global
# placement only. The legalizer refuses the fixed taps under it, so it is
# removed before the cells are legalized.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
fcvt_report_modes "Timing by mode before placement repair (ideal clocks, placement wires)"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_timing_helper -setup
estimate_parasitics -placement
fcvt_report_modes "Timing by mode after placement repair"

# --------------------------------------------------------------------------
# Domains of the new cells, and a second round
# --------------------------------------------------------------------------

# The repair places its buffers on the straight line between pins, also
# inside the fence for an always-on net that crosses it. Those buffers are
# moved out to the fence's edge, which lengthens their wires (one path
# from the east strip to the west strip lost 175 ps), so the repair runs
# again on the moved cells.
source [file join [file dirname [info script]] fence_cells.tcl]
estimate_parasitics -placement
fcvt_report_modes "Timing by mode with always-on cells out of the fence"

repair_timing_helper -setup
source [file join [file dirname [info script]] fence_cells.tcl]
estimate_parasitics -placement
fcvt_report_modes "Timing by mode after the second round"
