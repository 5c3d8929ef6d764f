# ==========================================================================
# bumps.tcl : bump plan and supply source points on M9
# ==========================================================================

# Reads a database with the grid (BUMP_DB) and writes to BUMP_DIR:
#   bumps.csv             one line a pad: name, net, centre and size in um
#   NET.vsrc              source points of a net for analyze_power_grid
#   power_sources.toml    the same points as sign-off's [power] sources

read_db $::env(BUMP_DB)

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set out   $::env(BUMP_DIR)
file mkdir $out

set pitch       $::env(FCVT_BUMP_PITCH)
set pad         $::env(FCVT_BUMP_PAD)
set clearance   1.0
set point_step  2.0
set voltage     0.70
set sw_power_share [expr {[info exists ::env(BUMP_SW_POWER_SHARE)] ? $::env(BUMP_SW_POWER_SHARE) : 0.5}]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die_x1   [um [$die xMin]]
set die_y1   [um [$die yMin]]
set die_x2   [um [$die xMax]]
set die_y2   [um [$die yMax]]
set fence_x1 [um [$fence xMin]]
set fence_y1 [um [$fence yMin]]
set fence_x2 [um [$fence xMax]]
set fence_y2 [um [$fence yMax]]

# ==========================================================================
# Grid offset
# ==========================================================================

# Each pad must stand clear of the fence's edges and inside the die, and
# the west column, the east column and the corridor must each hold a whole
# pad. Of the offsets that allow this, the one that centres the pads best
# on the die is taken, in x and in y apart.
proc centres {offset low high pitch pad} {
    set list {}
    for {set c $offset} {$c + $pad / 2 <= $high} {set c [expr {$c + $pitch}]} {
        if {$c - $pad / 2 >= $low} {
            lappend list $c
        }
    }
    return $list
}

proc best_offset {low high edges spaces pitch pad clearance} {
    set best ""
    set best_error 1e9
    for {set step 0} {$step < [expr {int($pitch * 10)}]} {incr step} {
        set offset [expr {$low + $step / 10.0}]
        set list [centres $offset $low $high $pitch $pad]
        set margin 1e9
        foreach c $list {
            foreach edge $edges {
                set margin [expr {min($margin, abs($c - $edge) - $pad / 2)}]
            }
        }
        if {$margin < $clearance} {
            continue
        }
        set covered 1
        foreach {space_low space_high} $spaces {
            set inside 0
            foreach c $list {
                if {$c - $pad / 2 >= $space_low && $c + $pad / 2 <= $space_high} {
                    set inside 1
                }
            }
            set covered [expr {$covered && $inside}]
        }
        if {!$covered || [llength $list] == 0} {
            continue
        }
        set error [expr {abs(([lindex $list 0] + [lindex $list end]) / 2 - ($low + $high) / 2)}]
        if {$error < $best_error - 1e-6} {
            set best $offset
            set best_error $error
        }
    }
    return $best
}

set x_offset [best_offset $die_x1 $die_x2 [list $fence_x1 $fence_x2] \
                  [list $die_x1 $fence_x1 $fence_x2 $die_x2] $pitch $pad $clearance]
set y_offset [best_offset $die_y1 $die_y2 [list $fence_y1] \
                  [list $die_y1 $fence_y1] $pitch $pad $clearance]
if {$x_offset eq "" || $y_offset eq ""} {
    utl::error FLW 981 "bumps: no grid offset keeps every pad clear of the fence and every AO column covered"
}

# ==========================================================================
# Nets
# ==========================================================================

# Pads alternate between supply and ground, with ground in the die's
# corners, which puts VSS next to the queue macros in the north corners.
# Over the fence the supply is VDD_SW, on a share of the pads that the IR
# analysis sets (VSS is also fed from the AO pads around). Each AO column
# keeps at least one VDD pad.
set pads {}
set column 0
foreach x [centres $x_offset $die_x1 $die_x2 $pitch $pad] {
    set row 0
    foreach y [centres $y_offset $die_y1 $die_y2 $pitch $pad] {
        set switched [expr {$x - $pad / 2 >= $fence_x1 && $x + $pad / 2 <= $fence_x2
                            && $y - $pad / 2 >= $fence_y1}]
        lappend pads [list $column $row $x $y $switched]
        incr row
    }
    incr column
}

set centre_x [expr {($fence_x1 + $fence_x2) / 2}]
set centre_y [expr {($fence_y1 + $fence_y2) / 2}]
set switched_pads {}
foreach item $pads {
    lassign $item column row x y switched
    if {$switched} {
        set parity [expr {($column + $row + 1) % 2}]
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        lappend switched_pads [list $column $row $parity $distance]
    }
}
set switched_pads [lsort -integer -index 2 [lsort -real -index 3 $switched_pads]]
set power_count [expr {round($sw_power_share * [llength $switched_pads])}]
array set net_of {}
set index 0
foreach item $switched_pads {
    lassign $item column row
    set net_of($column,$row) [expr {$index < $power_count ? "VDD_SW" : "VSS"}]
    incr index
}
foreach item $pads {
    lassign $item column row x y switched
    if {!$switched} {
        set net_of($column,$row) [expr {($column + $row) % 2 == 1 ? "VDD" : "VSS"}]
    }
}

# Every AO column keeps a VDD pad
foreach {name low high} [list west $die_x1 $fence_x1 east $fence_x2 $die_x2] {
    set column_pads {}
    set has_vdd 0
    foreach item $pads {
        lassign $item column row x y
        if {$x - $pad / 2 >= $low && $x + $pad / 2 <= $high && $y - $pad / 2 >= $fence_y1} {
            lappend column_pads "$column,$row"
            if {$net_of($column,$row) eq "VDD"} {
                set has_vdd 1
            }
        }
    }
    if {!$has_vdd && [llength $column_pads] > 0} {
        set net_of([lindex $column_pads 0]) VDD
    }
    if {[llength $column_pads] == 0} {
        utl::error FLW 982 "bumps: no pad over the $name AO column"
    }
}

# ==========================================================================
# Source points
# ==========================================================================

# Points every 2 um along each M9 strap of the pad's net under the pad
set m9 [$tech findLayer M9]
array set points {}
set csv [open $out/bumps.csv w]
puts $csv "# generated by flow/bumps.tcl from [file tail $::env(BUMP_DB)]"
puts $csv "pad,net,x_um,y_um,size_um,points"
foreach item $pads {
    lassign $item column row x y
    set net_name $net_of($column,$row)
    set net [$block findNet $net_name]
    set x1 [expr {$x - $pad / 2}]
    set x2 [expr {$x + $pad / 2}]
    set y1 [expr {$y - $pad / 2}]
    set y2 [expr {$y + $pad / 2}]
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            set bx1 [expr {max([um [$box xMin]], $x1)}]
            set bx2 [expr {min([um [$box xMax]], $x2)}]
            set by1 [expr {max([um [$box yMin]], $y1)}]
            set by2 [expr {min([um [$box yMax]], $y2)}]
            if {$bx1 >= $bx2 || $by1 >= $by2} {
                continue
            }
            set px [expr {($bx1 + $bx2) / 2}]
            for {set py [expr {$by1 + $point_step / 2}]} {$py < $by2} {set py [expr {$py + $point_step}]} {
                lappend points($net_name) [list $px $py]
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 983 "bumps: pad $column,$row ($net_name) covers no M9 strap of its net"
    }
    puts $csv [format "B%d_%d,%s,%.3f,%.3f,%.1f,%d" $column $row $net_name $x $y $pad $count]
}
close $csv

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

set toml [open $out/power_sources.toml w]
set rule "# [string repeat = 76]"
puts $toml $rule
puts $toml "# power_sources.toml : supply source points under each bump pad"
puts $toml $rule
puts $toml "#"
puts $toml "# Generated by flow/bumps.tcl (make flow-sources) from [file tail $::env(BUMP_DB)]."
puts $toml "# Points every [format %.0f $point_step] um on the M9 straps under each [format %.0f $pad] um pad."
puts $toml ""
puts $toml {[power]}
foreach net_name {VDD VDD_SW VSS} {
    if {![info exists points($net_name)]} {
        utl::error FLW 984 "bumps: no pad carries $net_name"
    }
    set vsrc [open $out/$net_name.vsrc w]
    set entries {}
    foreach point $points($net_name) {
        lassign $point px py
        puts $vsrc [format "%.3f, %.3f, 0.1, %.2f" $px $py [expr {$net_name eq "VSS" ? 0.0 : $voltage}]]
        lappend entries [format {["M9", %.3f, %.3f]} $px $py]
    }
    close $vsrc
    puts $toml "sources.$net_name = \[[join $entries {, }]\]"
}
close $toml

puts [format "bumps: grid offset (%.1f, %.1f) um, pitch %.0f um, pads of %.0f um" $x_offset $y_offset $pitch $pad]
foreach net_name {VDD VDD_SW VSS} {
    set pad_count 0
    foreach item $pads {
        lassign $item column row
        if {$net_of($column,$row) eq $net_name} {
            incr pad_count
        }
    }
    puts [format "bumps: %-6s %2d pads, %4d source points" $net_name $pad_count [llength $points($net_name)]]
}
