# ==========================================================================
# clock_trees.tcl : clock trees with the macros on the register tree
# ==========================================================================

set ::fcvt_flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Macro clock pins off the tree builder
# --------------------------------------------------------------------------

# The tree builder gives the SRAMs a tree of their own and balances it
# apart from the registers, which clocked one design's SRAMs 150 ps before
# its flops. The macros' clock pins are taken off here and hung on the
# register tree once it is built.
set ::fcvt_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $::env(FCVT_MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend ::fcvt_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "clock_trees: [llength $::fcvt_macro_clocks] macro clock pins taken off their clock nets"

# --------------------------------------------------------------------------
# Tree below a clock net
# --------------------------------------------------------------------------

# Every net of the tree below a root, through buffers and inverters, with
# the net above it and its polarity against the root
proc fcvt_tree_nets {root} {
    set tree [dict create [$root getName] [list "" 0]]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set polarity [lindex [dict get $tree [$net getName]] 1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            set inverter [regexp {^(INV|CKINV)} $master]
            if {!$inverter && ![regexp {^(BUF|CKBUF|HB)} $master]} {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    dict set tree [[$out getNet] getName] [list [$net getName] [expr {$polarity ^ $inverter}]]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $tree
}

# The leaf nets of the tree, nearest driver first from a point. Leaves are
# the nets that reach register clock pins.
proc fcvt_leaves_by_distance {x y tree} {
    set block [ord::get_db_block]
    set leaves {}
    dict for {name entry} $tree {
        set net [$block findNet $name]
        set driver ""
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] eq $iterm} {
                set leaf 1
            }
        }
        if {$leaf && $driver ne ""} {
            lassign [$driver getLocation] driver_x driver_y
            lappend leaves [list $name [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        }
    }
    return [lmap item [lsort -integer -index 1 $leaves] {lindex $item 0}]
}

# The nearest net above a leaf with the root's polarity, or the root
proc fcvt_above {leaf tree} {
    set target $leaf
    set parent [lindex [dict get $tree $target] 0]
    while {$parent ne ""} {
        set target $parent
        if {[lindex [dict get $tree $target] 1] == 0} {
            break
        }
        set parent [lindex [dict get $tree $target] 0]
    }
    return $target
}

# --------------------------------------------------------------------------
# Macros onto the register tree
# --------------------------------------------------------------------------

# Each macro hangs one buffer above a tree leaf near its clock pins, on a
# net of the same polarity, through a clock buffer of its own next to the
# pins, so that it is clocked a little ahead of the registers around it.
# That gives its inputs hold margin and its read data setup margin. The
# macro's own buffer keeps the macro's pins and wire off the net above the
# leaves: with the pins on that net directly, three macros slowed one such
# net to a 325 ps slew at its leaf buffers (limit 320 ps), and the leaves
# below another one came 40 ps apart, which failed hold at the fast corner
# on 101 scan paths. A net above a leaf takes at most FCVT_MACROS_PER_NET
# macros, and a macro whose eight nearest leaves have no free net above
# them hangs on the nearest leaf. (Hanging it above the leaf of the
# registers that drive it put two data queue macros 100 um from their
# net's driver, 415 ps late.)
proc fcvt_hang_macros {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(FCVT_MACRO_CLOCK_BUFFER)]
    set taken  [dict create]
    set index  0
    foreach inst_name [lsort -unique [lmap entry $::fcvt_macro_clocks {lindex $entry 0}]] {
        set inst [$block findInst $inst_name]
        set pins {}
        foreach entry $::fcvt_macro_clocks {
            lassign $entry name pin net_name
            if {$name eq $inst_name} {
                lappend pins [$inst findITerm $pin]
                set root $net_name
            }
        }
        set tree [fcvt_tree_nets [$block findNet $root]]

        lassign [[lindex $pins 0] getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        set leaves [fcvt_leaves_by_distance $x $y $tree]
        set target ""
        foreach leaf [lrange $leaves 0 7] {
            set above [fcvt_above $leaf $tree]
            if {![dict exists $taken $above] || [dict get $taken $above] < $::env(FCVT_MACROS_PER_NET)} {
                set target $above
                break
            }
        }
        if {$target eq ""} {
            set target [expr {[llength $leaves] > 0 ? [lindex $leaves 0] : $root}]
        }
        dict incr taken $target

        set net    [odb::dbNet_create $block macro_clock_$index]
        set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $target]
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $buffer
        }
        puts "clock_trees: $inst_name on $target through [$buffer getName]"
        incr index
    }
}

# --------------------------------------------------------------------------
# Tree builder with the macros and domains after it
# --------------------------------------------------------------------------

# The stock step legalizes right after the tree builder, with no hook in
# between. The builder is wrapped so that the macros are hung, the scan
# chains follow the leaves and every new cell has its domain before that
# legalization. (The builder put its buffers inside the fence into PD_SW
# itself, 465 of 821 on the first run, and left the rest without a group.)
rename clock_tree_synthesis fcvt_stock_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    fcvt_stock_clock_tree_synthesis {*}$args
    fcvt_hang_macros
    source [file join $::fcvt_flow_dir scan_reorder.tcl]
    source [file join $::fcvt_flow_dir fence_cells.tcl]
}
