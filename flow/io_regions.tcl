# ==========================================================================
# io_regions.tcl : port registers held next to their edge
# ==========================================================================

# Every port of the device link and the fabric has a register next to its
# pin. The placer pulls the credit and ingress registers toward the logic
# they feed, so each edge's port registers get a strip of their own along
# the edge: the east ones below the replay macro. The legalizer keeps other
# cells out of these strips as out of a fence, so they stay narrow.

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set fence   [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set sw      [lindex [[$block findRegion PD_SW] getGroups] 0]
set site    [[lindex [$block getRows] 0] getSite]
set halo_y  [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Registers within two cells of a port
proc port_registers {bterm} {
    set registers {}
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {$input && [$iterm isInputSignal]} {
                    if {[is_register $inst]} {
                        lappend registers $inst
                    } else {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal]} {
                                lappend next [$out getNet]
                            }
                        }
                    }
                } elseif {!$input && [$iterm isOutputSignal]} {
                    if {[is_register $inst]} {
                        lappend registers $inst
                    } else {
                        foreach in [$inst getITerms] {
                            if {[$in isInputSignal]} {
                                lappend next [$in getNet]
                            }
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

# --------------------------------------------------------------------------
# Edge boxes
# --------------------------------------------------------------------------

set replay_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set replay_bottom [[$inst getBBox] yMin]
    }
}
# Each strip is as wide as its cells need at half density, and never
# narrower than FCVT_IO_STRIP. Its cells are the port registers and one
# port buffer a port, which the placement adds later and which joins the
# strip. The east strip also holds the credit unit, whose counters of
# record stand next to the crd_* port registers (DR-12).
set port_buffer [[ord::get_db] findMaster $::env(FCVT_PORT_BUFFER)]
set port_buffer_area [expr {double([$port_buffer getWidth]) * [$port_buffer getHeight]}]
set dbu [$block getDbUnitsPerMicron]
set edges [list \
    IO_WEST {rx_*}       {}       west [$core yMin] [$core yMax] \
    IO_EAST {tx_* crd_*} u_credit east [$core yMin] [expr {$replay_bottom - $halo_y}]]

foreach {name patterns units side y1 y2} $edges {
    set members {}
    set switched 0
    set ports 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        incr ports
        foreach inst [port_registers $bterm] {
            if {[$inst getGroup] eq $sw} {
                incr switched
            } elseif {[$inst getGroup] eq "NULL" && $inst ni $members} {
                lappend members $inst
            }
        }
    }
    foreach unit $units {
        foreach inst [$block getInsts] {
            if {[string match "$unit.*" [$inst getName]] && [$inst getGroup] eq "NULL" && $inst ni $members} {
                lappend members $inst
            }
        }
    }
    if {$switched > 0} {
        utl::warn FLW 925 "io_regions: $switched switched registers stand next to $patterns ports"
    }

    set strip_area [expr {$ports * $port_buffer_area}]
    foreach inst $members {
        set master [$inst getMaster]
        set strip_area [expr {$strip_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {max($strip_area / 0.5 / ($y2 - $y1), $::env(FCVT_IO_STRIP) * $dbu)}]
    set width [expr {int(ceil($width / [$site getWidth])) * [$site getWidth]}]
    if {$side eq "west"} {
        set x1 [$core xMin]
        set x2 [expr {$x1 + $width}]
    } else {
        set x2 [$core xMax]
        set x1 [expr {$x2 - $width}]
    }

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "io_regions: %d cells of %s %s held in %s, %.2f um wide" [llength $members] \
              $patterns $units $name [expr {double($width) / $dbu}]]
}
