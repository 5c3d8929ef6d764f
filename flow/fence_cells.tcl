# ==========================================================================
# fence_cells.tcl : new cells given a domain before legalizing
# ==========================================================================

# Cells made by repair and the tree builders join no group. A new cell
# with a switched unit's name joins PD_SW, cells without a unit name take
# a domain from their nets, and every other cell that the placer left
# inside the fence is moved out to its nearest edge, since the legalizer
# stops on it otherwise.

set block  [ord::get_db_block]
set region [$block findRegion PD_SW]
set fence  [lindex [$region getBoundaries] 0]
set group  [lindex [$region getGroups] 0]
set vdd    [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]

source [file join [file dirname [info script]] domains.tcl]

proc is_switched {inst group} {
    return [expr {$inst ne "NULL" && [$inst getGroup] eq $group}]
}

# --------------------------------------------------------------------------
# Domains of new cells
# --------------------------------------------------------------------------

# The placer's and the repair's buffers can come out in an edge strip's
# group. Such a buffer, when no port is on its nets, then stands in the
# strip far from its loads (a repeater of a path across the die was held
# in the east strip, 270 um from its load), so it leaves the strip's group.
set switched_name [fcvt_switched_regexp]
set by_name 0
set freed 0
set unnamed {}
foreach inst [$block getInsts] {
    set inst_group [$inst getGroup]
    if {$inst_group ne "NULL" && $inst_group ne $group && ![regexp {[/.]} [$inst getName]]} {
        set on_port 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
                set on_port 1
            }
        }
        if {!$on_port} {
            $inst_group removeInst $inst
            incr freed
        }
    }
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $switched_name $name]} {
        $group addInst $inst
        incr by_name
    } elseif {![regexp {[/.]} $name]} {
        lappend unnamed $inst
    }
}
set joined [fcvt_join_switched $unnamed $group]

# --------------------------------------------------------------------------
# Port cells in the edge strips
# --------------------------------------------------------------------------

# Port buffers and the hold buffers behind them are new cells without a
# group, which the legalizer keeps out of the strips. They stood west of
# the east strip, so that each port path crossed the strip's edge up to
# three times, and global routing overflowed along that edge (over half
# of its 204 gcell edges over capacity). A chain of buffers and inverters
# without a group joins a strip when all its ends are the strip's cells
# or ports along it.
set strips {}
foreach strip_region [$block getRegions] {
    if {[string match IO_* [$strip_region getName]]} {
        lappend strips [list [lindex [$strip_region getGroups] 0] [lindex [$strip_region getBoundaries] 0]]
    }
}

proc fcvt_port_strip {bterm strips} {
    set reach [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach strip $strips {
            set area [lindex $strip 1]
            if {$x >= [$area xMin] - 2 * $reach && $x <= [$area xMax] + 2 * $reach
                && $y >= [$area yMin] && $y <= [$area yMax]} {
                return [lindex $strip 0]
            }
        }
    }
    return NULL
}

proc fcvt_is_repeater {inst} {
    return [expr {[$inst getGroup] eq "NULL" && ![$inst isDoNotTouch]
                  && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                  && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}}]
}

proc fcvt_signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

set to_strips 0
if {[llength $strips] > 0} {
    set strip_groups [lmap strip $strips {lindex $strip 0}]
    array set seen {}
    foreach inst [$block getInsts] {
        if {[info exists seen([$inst getName])] || ![fcvt_is_repeater $inst]} {
            continue
        }
        set chain {}
        set queue [list $inst]
        set seen([$inst getName]) 1
        set strip ""
        set valid 1
        while {[llength $queue] > 0} {
            set cell [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend chain $cell
            foreach net [fcvt_signal_nets $cell] {
                foreach bterm [$net getBTerms] {
                    set end [fcvt_port_strip $bterm $strips]
                    if {$end eq "NULL" || ($strip ne "" && $end ne $strip)} {
                        set valid 0
                    } else {
                        set strip $end
                    }
                }
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other eq $cell || [info exists seen([$other getName])]} {
                        continue
                    }
                    if {[fcvt_is_repeater $other]} {
                        set seen([$other getName]) 1
                        lappend queue $other
                        continue
                    }
                    set end [$other getGroup]
                    if {$end eq "NULL" || $end ni $strip_groups || ($strip ne "" && $end ne $strip)} {
                        set valid 0
                    } else {
                        set strip $end
                    }
                }
            }
        }
        if {$valid && $strip ne ""} {
            foreach cell $chain {
                $strip addInst $cell
                incr to_strips
            }
        }
    }
}

# --------------------------------------------------------------------------
# Supplies and positions
# --------------------------------------------------------------------------

set moved_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set switched [is_switched $inst $group]
    set iterm [$inst findITerm VDD]
    set power [expr {$switched ? $vdd_sw : $vdd}]
    if {$iterm ne "NULL" && [$iterm getNet] ne $power} {
        fcvt_move_pin $iterm $power
    }
    set vss_iterm [$inst findITerm VSS]
    if {$vss_iterm ne "NULL" && [$vss_iterm getNet] eq "NULL"} {
        fcvt_move_pin $vss_iterm [$block findNet VSS]
    }
    if {$switched} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$fence xMin] || $x >= [$fence xMax] || $y <= [$fence yMin] || $y >= [$fence yMax]} {
        continue
    }
    set to_west  [expr {$x - [$fence xMin]}]
    set to_east  [expr {[$fence xMax] - $x}]
    set to_south [expr {$y - [$fence yMin]}]
    lassign [$inst getLocation] left bottom
    if {$to_south <= $to_west && $to_south <= $to_east} {
        $inst setLocation $left [expr {[$fence yMin] - [$box dy]}]
    } elseif {$to_west <= $to_east} {
        $inst setLocation [expr {[$fence xMin] - [$box dx]}] $bottom
    } else {
        $inst setLocation [$fence xMax] $bottom
    }
    incr moved_out
}

puts "fence_cells: $freed cells left the edge strips, $to_strips port cells joined them, $by_name new cells joined PD_SW by name, $joined of [llength $unnamed] unnamed cells by their nets, $moved_out AO cells moved out of the fence"
