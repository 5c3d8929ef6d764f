# ==========================================================================
# enable_trees.tcl : scan enable and isolation enable buffer trees
# ==========================================================================

# The timing-driven placer strings the buffers of scan_en and of the
# isolation enable into long chains (up to 17 cells), and repair_design
# only bounds their fanout. Both nets are taken down to their loads here
# and rebuilt as trees of at most FCVT_TREE_FANOUT loads a buffer, from
# clusters cut by location. Each domain gets its own branches, so that a
# buffer inside the fence drives switched loads alone and joins PD_SW.
# The isolation enable feeds the clamps along the fence's south and east
# edges, so its branches follow the fence on the always-on side.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set sw     [lindex [[$block findRegion PD_SW] getGroups] 0]
set fence  [lindex [[$block findRegion PD_SW] getBoundaries] 0]

source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] domains.tcl]

# --------------------------------------------------------------------------
# Present buffers of a net
# --------------------------------------------------------------------------

# Every buffer and inverter below the root is removed, the netlist's own
# too (synthesis drove all 340 clamps from one BUFx24 behind two
# inverters), and the loads are returned by polarity: those behind an even
# and an odd number of inverters.
proc fcvt_take_down {root_net} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    set loads(0) {}
    set loads(1) {}
    set queue [list [list $root_net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net polarity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set buffer [regexp {^(BUF|HB)} $master]
            set inverter [regexp {^(INV|CKINV)} $master]
            set drives_port 0
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} {
                    set drives_port 1
                }
            }
            if {($buffer || $inverter) && ![$inst isDoNotTouch] && !$drives_port} {
                lappend cells $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                        lappend queue [list [$out getNet] [expr {$polarity ^ $inverter}]]
                    }
                }
            } else {
                lappend loads($polarity) $iterm
            }
        }
    }
    foreach iterm [concat $loads(0) $loads(1)] {
        fcvt_move_pin $iterm NULL
    }
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [list [llength $cells] $loads(0) $loads(1)]
}

# --------------------------------------------------------------------------
# Clusters by location
# --------------------------------------------------------------------------

# Items are {iterm x y}. A set is halved at its median along its longer
# side until each part holds at most max_loads items.
proc fcvt_clusters {items max_loads} {
    if {[llength $items] <= $max_loads} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fcvt_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
                   [fcvt_clusters [lrange $sorted $half end] $max_loads]]
}

proc fcvt_item {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# A buffer stands at the centre of its loads. An always-on buffer whose
# centre falls in the fence goes to the fence's nearest edge, a switched one
# stays a micron inside it.
proc fcvt_place_buffer {inst x y switched} {
    set fence [lindex [[[ord::get_db_block] findRegion PD_SW] getBoundaries] 0]
    set margin [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
    set inside [expr {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]}]
    if {$switched} {
        set x [expr {min(max($x, [$fence xMin] + $margin), [$fence xMax] - $margin)}]
        set y [expr {min(max($y, [$fence yMin] + $margin), [$fence yMax] - $margin)}]
    } elseif {$inside} {
        set to_west  [expr {$x - [$fence xMin]}]
        set to_east  [expr {[$fence xMax] - $x}]
        set to_south [expr {$y - [$fence yMin]}]
        if {$to_south <= $to_west && $to_south <= $to_east} {
            set y [expr {[$fence yMin] - $margin}]
        } elseif {$to_west <= $to_east} {
            set x [expr {[$fence xMin] - $margin}]
        } else {
            set x [expr {[$fence xMax] + $margin}]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc fcvt_build_tree {root_net loads prefix} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set sw     [lindex [[$block findRegion PD_SW] getGroups] 0]
    set leaf   [$db findMaster $::env(FCVT_TREE_LEAF)]
    set branch [$db findMaster $::env(FCVT_TREE_BRANCH)]
    set max_loads $::env(FCVT_TREE_FANOUT)

    set items(sw) {}
    set items(ao) {}
    foreach iterm $loads {
        lappend items([expr {[[$iterm getInst] getGroup] eq $sw ? "sw" : "ao"}]) [fcvt_item $iterm]
    }

    set top {}
    set counts {}
    foreach domain {sw ao} {
        set level 0
        set level_items $items($domain)
        while {[llength $level_items] > $max_loads} {
            set master [expr {$level == 0 ? $leaf : $branch}]
            set next {}
            set index 0
            foreach cluster [fcvt_clusters $level_items $max_loads] {
                set name ${prefix}_${domain}_${level}_$index
                set net  [odb::dbNet_create $block ${name}_net]
                set inst [odb::dbInst_create $block $master $name]
                [$inst findITerm Y] connect $net
                set x 0
                set y 0
                foreach item $cluster {
                    lassign $item iterm item_x item_y
                    fcvt_move_pin $iterm $net
                    incr x $item_x
                    incr y $item_y
                }
                set count [llength $cluster]
                fcvt_place_buffer $inst [expr {$x / $count}] [expr {$y / $count}] [expr {$domain eq "sw"}]
                if {$domain eq "sw"} {
                    $sw addInst $inst
                }
                lappend next [fcvt_item [$inst findITerm A]]
                incr index
            }
            lappend counts "$domain level $level: $index"
            set level_items $next
            incr level
        }
        lappend top {*}$level_items
    }
    foreach item $top {
        fcvt_move_pin [lindex $item 0] $root_net
    }
    return [list [llength $top] $counts]
}

# Loads behind an odd number of inverters get one inverter next to the
# root driver and a tree of their own.
proc fcvt_enable_tree {root_net anchor prefix} {
    set block [ord::get_db_block]
    lassign [fcvt_take_down $root_net] removed loads(0) loads(1)
    lassign [fcvt_build_tree $root_net $loads(0) $prefix] top counts
    set report "$prefix: $removed buffers taken out, [llength $loads(0)] loads in [join $counts {, }], $top on the root"
    if {[llength $loads(1)] > 0} {
        set inverse_net [odb::dbNet_create $block ${prefix}_inverse]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FCVT_TREE_INVERTER)] ${prefix}_inverter]
        [$inverter findITerm A] connect $root_net
        [$inverter findITerm Y] connect $inverse_net
        $inverter setLocation {*}$anchor
        $inverter setPlacementStatus PLACED
        lassign [fcvt_build_tree $inverse_net $loads(1) ${prefix}_inverse] top counts
        append report ", [llength $loads(1)] inverted loads behind one inverter"
        if {[llength $counts] > 0} {
            append report " in [join $counts {, }]"
        }
    }
    puts $report
}

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set pin_box [[lindex [$scan_en_port getBPins] 0] getBBox]
fcvt_enable_tree [$scan_en_port getNet] [list [$pin_box xMin] [[$block getCoreArea] yMin]] scan_en_tree

# --------------------------------------------------------------------------
# Isolation enable
# --------------------------------------------------------------------------

set iso_registers {}
foreach inst [$block getInsts] {
    if {[string match $::env(FCVT_ISO_REGISTER) [$inst getName]]} {
        lappend iso_registers $inst
    }
}
if {[llength $iso_registers] != 1} {
    utl::error FLW 981 "enable_trees: [llength $iso_registers] registers match $::env(FCVT_ISO_REGISTER)"
}
set iso_register [lindex $iso_registers 0]
foreach iterm [$iso_register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        fcvt_enable_tree [$iterm getNet] [$iso_register getLocation] iso_tree_[[$iterm getMTerm] getName]
    }
}

# --------------------------------------------------------------------------
# Port buffer of test_mode
# --------------------------------------------------------------------------

# The stock port buffering leaves out inputs under case analysis, and the
# first mode holds test_mode, so sign-off found that port with no buffer.
# The port's net is then dont_touch, since repair had moved loads back
# onto the port.
foreach port $::env(FCVT_HELD_INPUTS) {
    set port_net [[$block findBTerm $port] getNet]
    set pin_box  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    insert_buffer -net [$port_net getName] -buffer_cell $::env(FCVT_PORT_BUFFER) \
        -buffer_name ${port}_input -net_name ${port}_buffered \
        -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]]
    set_dont_touch [get_nets [$port_net getName]]
}

# --------------------------------------------------------------------------
# Port buffers after kept drivers
# --------------------------------------------------------------------------

# The stock port buffering skips an output port whose driver is dont_touch,
# and the scan clamps of the switched chains drive scan_out[3:0], so
# sign-off found those ports with no buffer. Each gets one here, placed at
# the core's edge under its pin; the clamp is released for the insertion
# alone and kept again.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        continue
    }
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![[lindex $drivers 0] isDoNotTouch]} {
        continue
    }
    set driver [lindex $drivers 0]
    set name   [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $driver setDoNotTouch 0
    insert_buffer -net [$port_net getName] -buffer_cell $::env(FCVT_PORT_BUFFER) \
        -buffer_name ${name}_output -net_name ${name}_kept \
        -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.0}]]
    $driver setDoNotTouch 1
    set driven_by {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driven_by [[$iterm getInst] getName]
        }
    }
    if {[llength $driven_by] != 1 || [[[$block findInst [lindex $driven_by 0]] getMaster] getName] ne $::env(FCVT_PORT_BUFFER)} {
        utl::error FLW 982 "enable_trees: [$bterm getName] is driven by $driven_by after its port buffer"
    }
    incr port_buffers
}
puts "enable_trees: $port_buffers output ports given a buffer after a kept driver"
if {$port_buffers != $::env(FCVT_KEPT_OUTPUTS)} {
    utl::error FLW 983 "enable_trees: $port_buffers output port buffers, $::env(FCVT_KEPT_OUTPUTS) expected"
}

# --------------------------------------------------------------------------
# Timing before repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
fcvt_report_modes "Timing by mode before repair_design (ideal clocks, placement wires)"
