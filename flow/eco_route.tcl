# ==========================================================================
# eco_route.tcl : detailed routes, fill and supplies of the ECO
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
set flow_dir [file dirname [file normalize [info script]]]

read_db $::env(RESULTS_DIR)/eco_4_grt.odb
set block [ord::get_db_block]

set nets_file $::env(REPORTS_DIR)/eco_rerouted_nets.txt
set handle [open $nets_file]
set rerouted [split [string trim [read $handle]] \n]
close $handle

# --------------------------------------------------------------------------
# Detailed routes
# --------------------------------------------------------------------------

# A pin without an access point (DRT-1231) can stop the router on a net
# that the ECO left alone. That net's wires are destroyed too and the
# router runs again, at most three times.
proc eco_nets_named {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s'",;()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set extra {}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route -output_drc $drc_report \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -droute_end_iter 64 -verbose 1
    } message]
    if {!$failed} {
        break
    }
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set nets [eco_nets_named $message]
    if {[llength $nets] == 0} {
        error "eco_route: DRT-1231 names no net that can be found: $message"
    }
    foreach net $nets {
        puts "eco_route: DRT-1231 on [$net getName], its wires are routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend extra [$net getName]
    }
}

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco_route: $violations violations left by the router"

if {[llength $extra] > 0} {
    set rerouted [lsort -unique [concat $rerouted $extra]]
    set handle [open $nets_file w]
    puts $handle [join $rerouted \n]
    close $handle
}

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
source [file join $flow_dir supplies.tcl]
source [file join $flow_dir special_supplies.tcl]

set handle [open $::env(REPORTS_DIR)/eco_changes.txt]
set changes [string trim [read $handle]]
close $handle
puts "eco: $changes, nets rerouted [llength $rerouted], router violations $violations"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_route: written"
