# ==========================================================================
# eco_patch.tcl : functional ECO edits on the routed release layout
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_flow_dir [file dirname [file normalize [info script]]]
source [file join $::eco_flow_dir eco_timing.tcl]
source [file join $::eco_flow_dir domains.tcl]

eco_load $::env(ECO_BASE_ODB) $::env(ECO_BASE_SDC)
read_spef $::env(ECO_BASE_SPEF)
eco_report_clamp "eco: clamp path before the ECO (release extraction)"
fcvt_report_modes "eco: timing by mode before the ECO (release extraction)"
estimate_parasitics -placement
eco_report_clamp "eco: clamp path before the ECO (placement wires)"

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set region [$block findRegion PD_SW]
set fence  [lindex [$region getBoundaries] 0]
set group  [lindex [$region getGroups] 0]
set prefix $::env(ECO_PREFIX)

# Start state of every cell, for the record and for the nets to reroute
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched [dict create]

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc eco_new_name {kind name} {
    set block [ord::get_db_block]
    if {[$block find$kind $name] ne "NULL"} {
        utl::error FLW 860 "eco_patch: the name $name is taken in the database"
    }
    return $name
}

# Legalize new and resized cells alone: every other cell is held and set
# back afterwards.
proc eco_legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start $name]
            && [lindex [dict get $::start $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# --------------------------------------------------------------------------
# Fill out, global routes open for edits
# --------------------------------------------------------------------------

set fill_masters $::env(FILL_CELLS)
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells removed"

global_route -start_incremental

# --------------------------------------------------------------------------
# Cone ends in the database
# --------------------------------------------------------------------------

source $::env(ECO_CONE)

set end_nets [dict create]
foreach {net end} $eco_cone_ends {
    lassign $end kind owner pin sense
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL"} {
            utl::error FLW 861 "eco_patch: port $owner of the cone is not in the database"
        }
        dict set end_nets $net [$bterm getNet]
        continue
    }
    set inst [eco_find_inst $owner]
    if {$inst eq "NULL"} {
        utl::error FLW 862 "eco_patch: $kind $owner of the cone is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {$kind eq "macro"} {
        dict set end_nets $net [[$inst findITerm $pin] getNet]
        continue
    }
    # The database's register may be another cell than synthesis gave
    # (scan twin, other size), so its output is chosen by function.
    set found ""
    foreach iterm [$inst getITerms] {
        set key $master/[[$iterm getMTerm] getName]
        if {[dict exists $eco_cell_sense $key] && [dict get $eco_cell_sense $key] eq $sense
            && [$iterm getNet] ne "NULL"} {
            set found [$iterm getNet]
        }
    }
    if {$found eq ""} {
        utl::error FLW 863 "eco_patch: $owner ($master) has no connected output of sense $sense"
    }
    dict set end_nets $net $found
}
puts "eco: [dict size $end_nets] cone ends found in the database"

# --------------------------------------------------------------------------
# New cone
# --------------------------------------------------------------------------

set cone_insts {}
foreach gate $eco_cone_gates {
    lassign $gate name master_name pins source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 864 "eco_patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [eco_new_name Inst $name]]
    foreach {pin net_ref} $pins {
        lassign $net_ref kind net_name
        if {$kind eq "new"} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [eco_new_name Net $net_name]]
            }
        } else {
            set net [dict get $end_nets $net_name]
        }
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    lappend cone_insts $inst
}

# Clamp input onto the new root
set clamp [eco_find_inst $::env(ECO_CLAMP)]
set clamp_iterm [$clamp findITerm $::env(ECO_CLAMP_PIN)]
set old_net [$clamp_iterm getNet]
set root_net [$block findNet $eco_cone_root]
fcvt_move_pin $clamp_iterm $root_net
eco_touch $old_net
eco_touch $root_net

# --------------------------------------------------------------------------
# Sweep of the old cone
# --------------------------------------------------------------------------

# Only gates reached backwards from the clamp's old net are candidates, and
# a gate goes only once none of its outputs drives anything.
proc eco_has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set queue [list $old_net]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[eco_has_loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$driver getMaster] getName]]} {
        continue
    }
    set dead 1
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal] && [eco_has_loads $pin_net]} {
            set dead 0
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $pin_net
        }
    }
    if {!$dead} {
        continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        eco_touch $input
        lappend queue $input
    }
}
puts "eco: [llength $cone_insts] cone gates created, [llength $removed] gates of the old cone removed"
foreach cell $removed {
    puts "eco: removed [lindex $cell 0] ([lindex $cell 1])"
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

set port_master [$db findMaster $::env(FCVT_PORT_BUFFER)]
set port_insts {}
foreach port $::env(ECO_PORTS) {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set base_name ${prefix}port_[string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $port_master [eco_new_name Inst $base_name]]
    set buffered [odb::dbNet_create $block [eco_new_name Net ${base_name}_out]]
    foreach iterm [$port_net getITerms] {
        set load [$iterm getInst]
        if {[$load isDoNotTouch]} {
            fcvt_move_pin $iterm $buffered
        } else {
            $iterm connect $buffered
        }
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    eco_touch $port_net
    eco_touch $buffered
    lappend port_insts $buffer
}
puts "eco: [llength $port_insts] port buffers inserted"

# --------------------------------------------------------------------------
# Domains and supplies of the new cells
# --------------------------------------------------------------------------

# Every new cell but the port buffers joins PD_SW by its nets, and takes
# the supply of its domain. Repair makes cells of its own, so this runs
# again behind it.
proc eco_domains {} {
    set block [ord::get_db_block]
    set group [lindex [[$block findRegion PD_SW] getGroups] 0]
    set fresh {}
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $::start [$inst getName]] || [[$inst getMaster] getName] in $::fill_masters} {
            continue
        }
        lappend new_cells $inst
        if {[$inst getGroup] eq "NULL" && ![string match $::env(ECO_PREFIX)port_* [$inst getName]]} {
            lappend fresh $inst
        }
    }
    set joined [fcvt_join_switched $fresh $group]
    foreach inst $new_cells {
        set power [$block findNet [expr {[$inst getGroup] eq $group ? "VDD_SW" : "VDD"}]]
        fcvt_move_pin [$inst findITerm VDD] $power
        fcvt_move_pin [$inst findITerm VSS] [$block findNet VSS]
    }
    puts "eco: $joined of [llength $fresh] new cells joined PD_SW"
}

eco_domains

orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb

# --------------------------------------------------------------------------
# Placement near the pins
# --------------------------------------------------------------------------

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each new gate goes to the weighted mean of its driver and its loads,
# found by a few sweeps from the fixed ends; switched gates stay inside
# the fence. A register that drives the cone weighs three times, so that
# the register's own net, which its old loads share, grows little.
set new_names [dict create]
foreach inst $cone_insts {
    dict set new_names [$inst getName] 1
}
array set position {}
foreach inst $cone_insts {
    set position([$inst getName]) [eco_center $clamp]
}
set fence_margin [expr {2 * $dbu}]
for {set sweep 0} {$sweep < 30} {incr sweep} {
    foreach inst $cone_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set input [$iterm isInputSignal]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || ($input && ![$other isOutputSignal])} {
                    continue
                }
                set weight 1
                if {[dict exists $new_names [$cell getName]]} {
                    lassign $position([$cell getName]) x y
                } else {
                    lassign [eco_center $cell] x y
                    if {$input} {
                        set weight 3
                    }
                }
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                incr count $weight
            }
        }
        if {$count > 0} {
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            if {[$inst getGroup] eq $group} {
                set x [expr {min(max($x, [$fence xMin] + $fence_margin), [$fence xMax] - $fence_margin)}]
                set y [expr {min(max($y, [$fence yMin] + $fence_margin), [$fence yMax] - $fence_margin)}]
            }
            set position([$inst getName]) [list $x $y]
        }
    }
}
foreach inst $cone_insts {
    lassign $position([$inst getName]) x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Port buffers in the first row of the corridor, under their pins
set core [$block getCoreArea]
foreach inst $port_insts {
    set bterm [[[$inst findITerm A] getNet] getBTerms]
    set box [[lindex [[lindex $bterm 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus PLACED
}

eco_legalize
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb

# --------------------------------------------------------------------------
# Timing of the new paths
# --------------------------------------------------------------------------

proc eco_worst {report} {
    set worst ""
    foreach {mode slack} $report {
        if {$slack ne "held" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

estimate_parasitics -placement
eco_report_clamp "eco: clamp path after placement (placement wires)"

# Repair may change the new cells and the gates behind the clamp up to
# the next registers, and buffer only the nets that the edits changed.
# Every other start cell and net is held by dont_touch for its length and
# set back afterwards: on placement wires repair_design otherwise buffers
# release nets that met their slew limits on extracted wires.
proc eco_fanout {net} {
    set found [dict create]
    set registers [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $found [$inst getName]] || [$inst isDoNotTouch]
                || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
                dict set registers [$inst getName] 1
                continue
            }
            dict set found [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [list $found [dict keys $registers]]
}

lassign [eco_fanout [[$clamp findITerm Y] getNet]] free ends

# Extracted routes read 32 to 50 ps slower on the clamp paths than the
# placement wires, so the need for repair and its aim are judged at a
# larger setup uncertainty at the registers behind the clamp.
set clock_pins [get_pins [lmap name $ends {string cat $name /CLK}]]
foreach mode $::env(FCVT_MODES) {
    set_mode $mode
    set_clock_uncertainty -setup $::env(ECO_REPAIR_UNCERTAINTY) $clock_pins
}
set_mode [lindex $::env(FCVT_MODES) 0]
set guarded [eco_report_clamp "eco: clamp path after placement at $::env(ECO_REPAIR_UNCERTAINTY) ps of setup uncertainty behind the clamp"]
set worst [eco_worst $guarded]
set margin $::env(ECO_SETUP_MARGIN)

if {$worst ne "" && $worst < $margin} {
    puts "eco: clamp path at $worst ps, under the margin of $margin ps, so the new cells are repaired"
    puts "eco: [dict size $free] gates behind the clamp may be resized: [dict keys $free]"
    foreach name [dict keys $free] {
        foreach iterm [[$block findInst $name] getITerms] {
            eco_touch [$iterm getNet]
        }
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && ![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    set kept_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    repair_design -verbose
    estimate_parasitics -placement
    # The default price of area had repair take its sizing back on these
    # few cells (RSZ-9930), so area is priced lower.
    set_opt_config -area_per_period 20
    repair_timing -setup -setup_margin $margin -skip_cell_moves -verbose
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }
    eco_domains
    eco_legalize
} else {
    puts "eco: clamp path at $worst ps, no repair"
}
foreach mode $::env(FCVT_MODES) {
    set_mode $mode
    unset_clock_uncertainty -setup $clock_pins
}
set_mode [lindex $::env(FCVT_MODES) 0]
estimate_parasitics -placement
eco_report_clamp "eco: clamp path after repair (placement wires)"
orfs_write_db $::env(RESULTS_DIR)/eco_3_repair.odb

# --------------------------------------------------------------------------
# Change record and wires of the changed nets
# --------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set fill_added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start $name]} {
        if {$master in $fill_masters} {
            incr fill_added
            continue
        }
        incr added
    } else {
        lassign [dict get $start $name] start_master start_location start_orient
        if {$start_master ne $master} {
            incr resized
        } elseif {$start_location ne [$inst getLocation] || $start_orient ne [$inst getOrient]} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
    }
}
set out [open $::env(REPORTS_DIR)/eco_new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
        puts $out [$inst getName]
    }
}
close $out

set removed_count 0
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL" && [lindex $state 0] ni $fill_masters} {
        incr removed_count
    }
}

set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
set out [open $::env(REPORTS_DIR)/eco_rerouted_nets.txt w]
puts $out [join $rerouted \n]
close $out
set changes "cells added $added, removed $removed_count, resized $resized, moved $moved"
set out [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $out $changes
close $out
puts "eco: $changes, [llength $rerouted] nets to route again"

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/eco_4_grt.odb
puts "eco: edits written"
