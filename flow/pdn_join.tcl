# ==========================================================================
# pdn_join.tcl : shared VSS joined across the fence boundary
# ==========================================================================

# pdngen stops each grid's straps short of the fence, so the two halves of
# VSS would meet only outside the block. Both grids lie on one lattice, and
# every VSS strap on M8 and M9 that stops at the boundary is carried over
# the gap to its twin on the other side.

source [file join [file dirname [info script]] pdn_trim.tcl]

set block [ord::get_db_block]
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set vss   [$block findNet VSS]

proc crosses {low high edge} {
    return [expr {$low <= $edge && $edge <= $high}]
}

proc other_nets_in {layer x1 y1 x2 y2} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] eq "VSS" || ![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer && [$box xMin] < $x2 && [$box xMax] > $x1
                    && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    return [$net getName]
                }
            }
        }
    }
    return ""
}

set bridges 0
foreach {layer_name along} {M8 x M9 y} {
    set layer [[$block getTech] findLayer $layer_name]

    # straps by track, in order along their length
    array unset tracks
    foreach swire [$vss getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            if {$along eq "x"} {
                lappend tracks([$box yMin],[$box yMax]) [list [$box xMin] [$box xMax] $swire]
            } else {
                lappend tracks([$box xMin],[$box xMax]) [list [$box yMin] [$box yMax] $swire]
            }
        }
    }

    set edges [expr {$along eq "x" ? [list [$fence xMin] [$fence xMax]] : [list [$fence yMin]]}]
    foreach track [array names tracks] {
        lassign [split $track ,] low high
        set pieces [lsort -integer -index 0 $tracks($track)]
        for {set i 1} {$i < [llength $pieces]} {incr i} {
            lassign [lindex $pieces [expr {$i - 1}]] - end swire
            lassign [lindex $pieces $i] start
            if {$start <= $end} {
                continue
            }
            set spans 0
            foreach edge $edges {
                if {[crosses $end $start $edge]} {
                    set spans 1
                }
            }
            if {!$spans} {
                continue
            }
            if {$along eq "x"} {
                set bridge [list $end $low $start $high]
            } else {
                set bridge [list $low $end $high $start]
            }
            set other [other_nets_in $layer {*}$bridge]
            if {$other ne ""} {
                utl::error FLW 952 "pdn_join: a VSS bridge on $layer_name at $bridge would cross $other"
            }
            odb::dbSBox_create $swire $layer {*}$bridge STRIPE
            incr bridges
        }
    }
}

if {$bridges == 0} {
    utl::error FLW 951 "pdn_join: no VSS strap crosses the fence boundary"
}
puts "pdn_join: $bridges VSS bridges on M8 and M9"

foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}
