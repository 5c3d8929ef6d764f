# ==========================================================================
# long_nets.tcl : stronger drivers on the nets that span the switched region
# ==========================================================================

# An always-on net between the west and the east column crosses the
# switched region, in which no always-on buffer may stand (fence_cells.tcl
# moves repair's buffers out of it), so its wire stays about 230 um long
# behind one driver. At SS the far end of one such wire came to 323 ps
# (layout s4) and 341 ps (layout v3 of the trimmed grid, runs/route_fcvt.rst
# section 10) against the Liberty limit of 320 ps; repair had left a BUFx6f
# there, and a BUFx12f on the same wire met the limit. Every buffer that
# drives a signal net whose pins span more than this many microns, across
# and up together, and is weaker than BUFx12f becomes a BUFx12f of its own
# threshold voltage.
set ::fcvt_long_span  200.0
set ::fcvt_long_drive 12

proc fcvt_long_net_drivers {span drive} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {round($span * $dbu)}]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        set x1 {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
            if {$x1 eq {}} {
                lassign [list $x $x $y $y] x1 x2 y1 y2
            } else {
                set x1 [expr {min($x1, $x)}]
                set x2 [expr {max($x2, $x)}]
                set y1 [expr {min($y1, $y)}]
                set y2 [expr {max($y2, $y)}]
            }
        }
        if {$driver eq "NULL" || ($x2 - $x1) + ($y2 - $y1) <= $limit} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master -> size vt] || $size >= $drive} {
            continue
        }
        set stronger BUFx${drive}f_ASAP7_75t_$vt
        replace_cell [$driver getName] $stronger
        puts "long_nets: [$net getName] spans [format %.1f [expr {double(($x2 - $x1) + ($y2 - $y1)) / $dbu}]] um,\
              driver [$driver getName] from $master to $stronger"
        incr count
    }
    return $count
}
