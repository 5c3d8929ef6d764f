# ==========================================================================
# domains.tcl : supply domain rules shared by the layout hooks
# ==========================================================================

# Switched cells by unit name. A unit pattern such as u_hdrq* matches one
# level of the instance path, whichever separator the netlist used.
proc fcvt_switched_regexp {} {
    set unit_patterns {}
    foreach unit $::env(FCVT_SWITCHED_UNITS) {
        lappend unit_patterns [string map {* {[^/.]*}} $unit]
    }
    return "^([join $unit_patterns |])\[/.\]"
}

# A cell joins PD_SW when every signal that drives it comes from a switched
# cell, or when it drives switched cells alone. Any other cell stays
# always-on: a cell that mixes switched and always-on inputs is a clamp.
# Joining repeats until no cell changes, so that chains of such cells
# follow their ends. A cell with an input on a port's net stays always-on
# too, so that every port relates to VDD (scan_in[3:0] drive switched
# scan chains alone).
proc fcvt_join_switched {candidates group} {
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        set remaining {}
        foreach inst $candidates {
            set drivers 0
            set switched_drivers 0
            set loads 0
            set switched_loads 0
            set on_input_port 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    set port_drivers [llength [$net getBTerms]]
                    incr drivers $port_drivers
                    if {$port_drivers > 0} {
                        set on_input_port 1
                    }
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            incr drivers
                            if {[[$other getInst] getGroup] eq $group} {
                                incr switched_drivers
                            }
                        }
                    }
                } elseif {[$iterm isOutputSignal]} {
                    incr loads [llength [$net getBTerms]]
                    foreach other [$net getITerms] {
                        if {$other ne $iterm && [$other isInputSignal]} {
                            incr loads
                            if {[[$other getInst] getGroup] eq $group} {
                                incr switched_loads
                            }
                        }
                    }
                }
            }
            if {!$on_input_port && (($drivers > 0 && $drivers == $switched_drivers)
                || ($loads > 0 && $loads == $switched_loads))} {
                $group addInst $inst
                incr joined
                set changed 1
            } else {
                lappend remaining $inst
            }
        }
        set candidates $remaining
    }
    return $joined
}

# The clamps and the clock gate are dont_touch (keep_cells.tcl), and odb
# refuses to move their pins, so the flag is lifted around each move.
proc fcvt_move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net eq "NULL"} {
        $iterm disconnect
    } else {
        $iterm connect $net
    }
    $inst setDoNotTouch $kept
}
