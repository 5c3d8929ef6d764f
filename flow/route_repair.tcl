# ==========================================================================
# route_repair.tcl : repair on global routes in every mode
# ==========================================================================

# The stock repair after global routing times one mode and leaves its new
# cells without a domain, so it is skipped (SKIP_INCREMENTAL_REPAIR) and
# done here on the routes, in every mode and at both corners.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] macro_hold.tcl]

estimate_parasitics -global_routing
fcvt_report_modes "Timing by mode on the global routes, before repair"

# --------------------------------------------------------------------------
# Repair, domains and incremental routes
# --------------------------------------------------------------------------

global_route -start_incremental
repair_design_helper
source [file join [file dirname [info script]] long_nets.tcl]
puts "long_nets: [fcvt_long_net_drivers $::fcvt_long_span $::fcvt_long_drive] drivers of long nets made stronger"
repair_timing_helper
source [file join [file dirname [info script]] fence_cells.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental

# The incremental update routes only the nets that repair touched, in a
# few passes, and left one-track overflow at a dozen gcell edges that the
# first route had cleared. The repaired netlist is routed again in full,
# with the congestion rounds of a first route.
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
fcvt_report_modes "Timing by mode on the global routes, after repair"

# The stock step wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
write_global_route_segments $::env(REPORTS_DIR)/5_1_grt_segments.txt

# --------------------------------------------------------------------------
# Domains
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] place_report.tcl]
