# ==========================================================================
# scan_reorder.tcl : scan chains reordered by clock tree leaf
# ==========================================================================

# The chains are stitched by location before the trees exist, so that
# neighbouring flops of a chain hang on different leaves, often on
# different branches. Each such hop carries the skew and the derate of
# the branches below their common buffer, and hold repair then put a
# buffer on nearly every hop (17,400 of 21,500 hold buffers drove an SI
# pin). Each chain keeps its flops, its falling-edge flops at the front
# and its last flop, and is walked one leaf at a time, leaves in the
# order of the stitch.

set block [ord::get_db_block]

proc fcvt_scan_property {inst name} {
    set property [odb::dbIntProperty_find $inst $name]
    if {$property eq "NULL"} {
        return -1
    }
    return [$property getValue]
}

# --------------------------------------------------------------------------
# Chains as stitched
# --------------------------------------------------------------------------

array set members {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
        continue
    }
    set index [fcvt_scan_property $inst fcvt_scan_chain]
    if {$index < 0} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lappend members($index) [list [fcvt_scan_property $inst fcvt_scan_position] $inst $edge \
                                 [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]]
}
if {[array size members] != 8} {
    utl::error FLW 966 "scan_reorder: [array size members] chains carry their stitch order, 8 expected"
}

# --------------------------------------------------------------------------
# Order by leaf
# --------------------------------------------------------------------------

proc fcvt_leaf_order {flops} {
    set leaves {}
    array set sum {}
    array set flops_of {}
    foreach flop $flops {
        lassign $flop position inst edge leaf
        if {![info exists sum($leaf)]} {
            lappend leaves $leaf
            set sum($leaf) 0
        }
        incr sum($leaf) $position
        lappend flops_of($leaf) $flop
    }
    set keyed {}
    foreach leaf $leaves {
        lappend keyed [list [expr {double($sum($leaf)) / [llength $flops_of($leaf)]}] $leaf]
    }
    set order {}
    foreach item [lsort -real -index 0 $keyed] {
        foreach flop [lsort -integer -index 0 $flops_of([lindex $item 1])] {
            lappend order [lindex $flop 1]
        }
    }
    return $order
}

set hops_before 0
set hops_after  0
array set order {}
foreach index [lsort -integer [array names members]] {
    set flops [lsort -integer -index 0 $members($index)]
    set last  [lindex $flops end]
    set falling {}
    set rising  {}
    foreach flop [lrange $flops 0 end-1] {
        if {[lindex $flop 2] eq "L"} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    set order($index) [concat [fcvt_leaf_order $falling] [fcvt_leaf_order $rising] [list [lindex $last 1]]]

    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[lindex $flops $i 3] ne [lindex $flops [expr {$i - 1}] 3]} {
            incr hops_before
        }
        set this     [[[lindex $order($index) $i] findITerm CLK] getNet]
        set previous [[[lindex $order($index) [expr {$i - 1}]] findITerm CLK] getNet]
        if {$this ne $previous} {
            incr hops_after
        }
    }
    set head($index) [[[lindex $flops 0 1] findITerm SI] getNet]
}

# --------------------------------------------------------------------------
# Stitch again
# --------------------------------------------------------------------------

proc fcvt_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set old_nets {}
foreach index [array names order] {
    foreach inst $order($index) {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} {
            lappend old_nets $net
        }
        [$inst findITerm SI] disconnect
    }
}

foreach index [lsort -integer [array names order]] {
    set previous $head($index)
    set position 0
    foreach inst $order($index) {
        [$inst findITerm SI] connect $previous
        set previous [fcvt_output_net $inst]
        [odb::dbIntProperty_find $inst fcvt_scan_position] setValue $position
        incr position
    }
    puts [format "scan_reorder: chain %d, %5d flops, from %s to %s" $index [llength $order($index)] \
              [[lindex $order($index) 0] getName] [[lindex $order($index) end] getName]]
}

# --------------------------------------------------------------------------
# Buffers left without loads
# --------------------------------------------------------------------------

# Repair had buffered some hops on their old nets. A buffer whose net no
# longer reaches a load is removed, with the buffers before it.
proc fcvt_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set removed 0
set queue [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [fcvt_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend queue [$input getName]
    }
}

puts "scan_reorder: hops between leaves $hops_before as stitched, $hops_after now, $removed buffers without loads removed"
