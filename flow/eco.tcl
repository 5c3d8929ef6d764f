# ==========================================================================
# eco.tcl : timing repair of the routed layout on extracted parasitics
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir macro_hold.tcl]

# The final report's extraction of this same database
read_spef $::env(RESULTS_DIR)/6_final.spef
fcvt_report_modes "Timing by mode on the extracted routes, before the ECO"

# --------------------------------------------------------------------------
# Repair with the placed cells held
# --------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

# Only new and resized cells may move, so the routes of the others stay.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# Slew and capacitance first: on extracted wires a pin can pass the
# Liberty limit that the estimate met (rebuffer14479/A, 323 ps against
# 320 ps at SS in the layout s4).
repair_design -verbose
repair_timing -setup_margin 0 -hold_margin $::env(FCVT_ECO_HOLD_MARGIN) -hold_missed_only -few_cells -verbose
source [file join $flow_dir fence_cells.tcl]
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# --------------------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------------------

set changed 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
if {$changed == 0} {
    puts "eco: nothing to change"
    exit 0
}
global_route -end_incremental

# --------------------------------------------------------------------------
# Routes, fill and supplies
# --------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
source [file join $flow_dir supplies.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: written"
