# ==========================================================================
# check_floorplan.tcl : floorplan, pin, layer and scan targets of fcvt
# ==========================================================================

# CHECK_STAGE is floorplan or place; CHECK_DB is a database of that stage
# or a DEF, which then needs CHECK_LEF_DIR. The flow's settings are read
# from flow/config.mk. Every miss is listed, and any miss fails the run.

set flow_dir [file dirname [info script]]
set stage    $::env(CHECK_STAGE)
set misses   0

proc miss {text} {
    global misses
    puts "MISS  $text"
    incr misses
}

proc pass {text} {
    puts "ok    $text"
}

# Passes a section that has added no miss since it began
proc pass_since {start text} {
    global misses
    if {$misses == $start} {
        pass $text
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set target_utilization 0.54
set utilization_band   0.01
set aspect_ratio       2.0
set top_signal_layer   M7
set chain_count        8
set switched_chains    {0 1 2 3}
set clk_chains         {4 5 6}
set pclk_chains        {7}

# Each chain ends on a flop that its domain's reset sets (sw_rst for the
# switched chains, the synchronized rst_n and prst_n for the always-on ones),
# since the last flop drives scan_out in function too. The registers that
# hold those resets, by their RTL names:
array set chain_end_reset {
    sw,clk  u_power.sw_rst
    ao,clk  u_rst_sync.stable
    ao,pclk u_prst_sync.stable
}

# --------------------------------------------------------------------------
# Settings from flow/config.mk
# --------------------------------------------------------------------------

array set setting {}
set config [open [file join $flow_dir config.mk]]
while {[gets $config line] >= 0} {
    while {[string index $line end] eq "\\" && [gets $config more] >= 0} {
        set line "[string range $line 0 end-1] [string trim $more]"
    }
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              FCVT_SWITCHED_UNITS FCVT_WEST_COLUMN FCVT_EAST_COLUMN FCVT_CORRIDOR_MIN
              FCVT_SCAN_EXCLUDE DONT_USE_CELLS} {
    if {![info exists setting($name)]} {
        miss "flow/config.mk sets no $name"
        set setting($name) ""
    }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

if {[file extension $::env(CHECK_DB)] eq ".def"} {
    set lef_dir $::env(CHECK_LEF_DIR)
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
        read_lef $lef
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256} {
        read_lef $lef_dir/$macro.lef
    }
    read_def $::env(CHECK_DB)
} else {
    # The chain-end rule propagates constants through the cells' Liberty
    # functions.
    if {$stage eq "place"} {
        foreach lib $::env(CHECK_LIB_FILES) {
            read_liberty $lib
        }
    }
    read_db $::env(CHECK_DB)
}

# A bad case edits the design in memory before the checks.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_floorplan: edit [file tail $::env(CHECK_EDIT)]"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech  [$block getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "check_floorplan: stage $stage, [file tail $::env(CHECK_DB)]"

# ==========================================================================
# Outline and utilization
# ==========================================================================

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.005} {
    miss [format "die is %.2f x %.2f um, %.3f:1 against 2:1" [um [$die dx]] [um [$die dy]] $ratio]
} else {
    pass [format "die %.2f x %.2f um, 2:1" [um [$die dx]] [um [$die dy]]]
}

# The starting utilization counts the synthesized cells, so each scan flop
# is taken at the size of the flop that it replaced.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[regexp {^SDF([HL])x([123])_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
        set plain [$db findMaster DFF${edge}QNx${drive}_ASAP7_75t_${flavor}]
        if {$plain ne "NULL"} {
            set master $plain
        }
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    if {abs($utilization - $target_utilization) > $utilization_band} {
        miss [format "starting utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    } else {
        pass [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
    }
}

# ==========================================================================
# Macros
# ==========================================================================

array set expected {fakeregfile_64x64 5 fakeregfile_128x64 4 fakeram7_64x256 2 fakeram7_256x256 1}
array set found {}
foreach inst $macros {
    incr found([[$inst getMaster] getName])
}
foreach master [array names expected] {
    if {![info exists found($master)] || $found($master) != $expected($master)} {
        miss "expected $expected($master) macros of $master"
    }
}

set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set section $misses
# A macro stands flush with the north edge when its top lies less than one
# M4 pitch below it, since its y is rounded down onto the M4 tracks.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set flush_gap 1
if {$m4_grid ne "NULL"} {
    set flush_gap [lindex [$m4_grid getGridPatternY 0] 2]
}
proc is_flush {edge box_edge} {
    return [expr {$box_edge <= $edge && $edge - $box_edge < $::flush_gap}]
}

set queues {}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        miss "macro $name is not placed"
        continue
    }
    if {$orient ni {R0 MY}} {
        miss "macro $name stands $orient, not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "macro $name leaves the core"
    }
    foreach other $macros {
        set o [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$o xMax] && [$box xMax] > [$o xMin]
            && [$box yMin] < [$o yMax] && [$box yMax] > [$o yMin]} {
            miss "macro $name overlaps [$other getName]"
        }
    }
    if {$master eq "fakeram7_64x256"} {
        set region [$block findRegion PD_SW]
        set fence_x [expr {$region eq "NULL" ? 0 : [[lindex [$region getBoundaries] 0] xMax]}]
        if {$region ne "NULL" && ([$box xMax] > $fence_x || $fence_x - [$box xMax] >= [$block getDbUnitsPerMicron])} {
            miss "pending-image macro $name does not stand at the east end of the fence"
        }
    }
    if {[string match fakeregfile_* $master]} {
        lappend queues $inst
        if {![is_flush [$core yMax] [$box yMax]]} {
            miss "queue macro $name is not flush with the north edge"
        }
    }
    if {$master eq "fakeram7_256x256"} {
        if {![is_flush [$core yMax] [$box yMax]] || [$box xMax] != [$core xMax]} {
            miss "replay macro $name is not flush with the north and east edges"
        }
        if {$orient ne "R0"} {
            miss "replay macro $name has its pins away from the egress"
        }
    }
}

# Queue row: back-to-back pairs, and every pin channel faced by its macros
set queues [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $queues]
for {set i 1} {$i < [llength $queues]} {incr i} {
    set left  [lindex $queues [expr {$i - 1}]]
    set right [lindex $queues $i]
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {$gap == 0 && !([$left getOrient] eq "R0" && [$right getOrient] eq "MY")} {
        miss "queue macros [$left getName] and [$right getName] abut but not back to back"
    }
    if {$gap > 0 && !([$left getOrient] eq "MY" && [$right getOrient] eq "R0")} {
        miss "the channel between [$left getName] and [$right getName] is not faced by both"
    }
    if {$gap < 0} {
        miss "queue macros [$left getName] and [$right getName] overlap"
    }
}
pass_since $section "twelve macros in place, R0 and MY, queue row in back-to-back pairs"

# Keep-outs: no row or cell within the halo of a macro
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} {
            miss "row [$row getName] enters the keep-out of [$inst getName]"
            incr intruders
        }
    }
}
if {$stage eq "place"} {
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set c [$cell getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$c xMin] < [$box xMax] + $halo_x && [$c xMax] > [$box xMin] - $halo_x
                && [$c yMin] < [$box yMax] + $halo_y && [$c yMax] > [$box yMin] - $halo_y} {
                miss "cell [$cell getName] stands in the keep-out of [$inst getName]"
                incr intruders
            }
        }
    }
}
if {$intruders == 0} {
    pass "keep-outs of [um $halo_x] x [um $halo_y] um around every macro are clear"
}

# ==========================================================================
# Switched fence
# ==========================================================================

set section $misses
set region [$block findRegion PD_SW]
if {$region eq "NULL"} {
    miss "no PD_SW region"
} else {
    set fence [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    if {[$region getRegionType] ne "EXCLUSIVE"} {
        miss "PD_SW is no fence"
    }
    if {[$fence yMax] != [$core yMax]} {
        miss "the fence does not reach the north edge"
    }
    set west     [um [expr {[$fence xMin] - [$core xMin]}]]
    set east     [um [expr {[$core xMax] - [$fence xMax]}]]
    set corridor [um [expr {[$fence yMin] - [$core yMin]}]]
    if {abs($west - $setting(FCVT_WEST_COLUMN)) > 0.5 || abs($east - $setting(FCVT_EAST_COLUMN)) > 0.1 * $setting(FCVT_EAST_COLUMN)} {
        miss [format "AO columns %.1f and %.1f um against %s and %s" $west $east $setting(FCVT_WEST_COLUMN) $setting(FCVT_EAST_COLUMN)]
    }
    if {$corridor < $setting(FCVT_CORRIDOR_MIN)} {
        miss [format "corridor of %.1f um, under %s" $corridor $setting(FCVT_CORRIDOR_MIN)]
    }

    # Members by unit name, macros and placement
    set unit_patterns {}
    foreach unit $setting(FCVT_SWITCHED_UNITS) {
        lappend unit_patterns [string map {* {[^/.]*}} $unit]
    }
    set switched_regexp "^([join $unit_patterns |])\[/.\]"
    set outside_group 0
    set stray 0
    set switched_macros 0
    foreach inst [$block getInsts] {
        set member [expr {$group ne "NULL" && [$inst getGroup] eq $group}]
        if {[regexp $switched_regexp [$inst getName]] && !$member} {
            incr outside_group
        }
        if {[[$inst getMaster] isBlock] && $member} {
            incr switched_macros
        }
        if {$stage eq "place"} {
            set box [$inst getBBox]
            set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                              && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
            set overlaps [expr {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin]
                                && [$box yMin] < [$fence yMax] && [$box yMax] > [$fence yMin]}]
            if {($member && !$inside) || (!$member && $overlaps)} {
                incr stray
            }
        }
    }
    if {$outside_group > 0} {
        miss "$outside_group switched cells are not in PD_SW"
    }
    if {$switched_macros != 11} {
        miss "PD_SW holds $switched_macros macros, not 11"
    }
    if {$stray > 0} {
        miss "$stray cells stand on the wrong side of the fence"
    }
    pass_since $section [format "fence %.1f x %.1f um, AO columns %.1f and %.1f um, corridor %.1f um" \
                  [um [$fence dx]] [um [$fence dy]] $west $east $corridor]
}

# ==========================================================================
# Pins and layers
# ==========================================================================

proc side_of {port} {
    if {[string match rx_* $port]} {
        return west
    }
    if {[string match tx_* $port] || [string match crd_* $port]} {
        return east
    }
    return south
}

set section $misses
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer $setting($name)]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        miss "$name is $setting($name), above $top_signal_layer"
    }
}

set wrong_side 0
set high_pins 0
set unplaced 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
        continue
    }
    set port [$bterm getName]
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
            continue
        }
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
            set side ""
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            }
            if {$side ne [side_of $port]} {
                miss "pin $port stands on the $side edge, not [side_of $port]"
                incr wrong_side
            }
        }
    }
}
if {$stage eq "place" && $unplaced > 0} {
    miss "$unplaced pins are not placed"
}
if {$high_pins > 0} {
    miss "$high_pins pins lie above $top_signal_layer"
}

# No signal shape above M7 (the routed wires are judged at sign-off)
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
if {$high_wires > 0} {
    miss "$high_wires signal shapes lie above $top_signal_layer"
}
pass_since $section "pins on their sides, signals on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"

# ==========================================================================
# Scan
# ==========================================================================

# DFFHQx4 has no scan twin, so synthesis and repair must not use it.
if {[lsearch -glob $setting(DONT_USE_CELLS) DFFHQx4*] < 0} {
    miss "DONT_USE_CELLS leaves DFFHQx4 free"
}

# Every flop but those kept off the chains is a scan flop.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx} [[$inst getMaster] getName]]} {
        set kept 0
        foreach pattern $setting(FCVT_SCAN_EXCLUDE) {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {!$kept} {
            lappend plain [$inst getName]
        }
    }
}
if {[llength $plain] > 0} {
    miss "[llength $plain] plain flops remain, such as [lindex $plain 0]"
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The next flop of a chain, through any buffers and inverters (clock
# inverters too, which repair also puts on data nets) that repair
# put on the scan nets, and the nets so reached
proc next_on_chain {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $seen]
            }
            # switched chains end through their always-on scan clamp
            set clamp [expr {[string match "u_scan_clamp*" [$inst getName]] && \
                             [[$iterm getMTerm] getName] eq "A"}]
            if {$clamp || [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return [list "" $seen]
}

# The value that a reset register's output shows while its reset is
# applied, with rst_n and prst_n held low at the ports: an asynchronous
# register from its set and reset pins, a synchronous one from its D pin,
# once the registers before it show their values.
proc sim_value {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return X
    }
    return [sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]]
}

proc register_output {inst} {
    foreach name {QN Q} {
        if {[$inst findITerm $name] ne "NULL"} {
            return $name
        }
    }
    return ""
}

proc reset_registers {names} {
    set block [ord::get_db_block]
    array set found {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} {
            continue
        }
        foreach {key name} $names {
            if {[string first "$name\$" [$inst getName]] == 0} {
                lappend found($key) $inst
            }
        }
    }
    set result {}
    foreach {key name} $names {
        if {![info exists found($key)] || [llength $found($key)] != 1} {
            miss "no single register $name holds the reset of $key"
            continue
        }
        set inst [lindex $found($key) 0]
        if {[register_output $inst] eq ""} {
            miss "the reset register [$inst getName] has no Q or QN"
            continue
        }
        lappend result $key $inst
    }
    return $result
}

proc reset_outputs {registers} {
    set_case_analysis 0 [get_ports {rst_n prst_n}]
    array set value {}
    set left $registers
    for {set round 0} {$round < 4 && [llength $left] > 0} {incr round} {
        set still {}
        foreach {key inst} $left {
            set q X
            if {[$inst findITerm SETN] ne "NULL"} {
                set setn [sim_value $inst SETN]
                set resetn [sim_value $inst RESETN]
                if {$setn eq "0" && $resetn eq "1"} {
                    set q 1
                } elseif {$setn eq "1" && $resetn eq "0"} {
                    set q 0
                }
            } else {
                set q [sim_value $inst D]
            }
            if {$q in {0 1}} {
                set output [register_output $inst]
                set value($key) [expr {$output eq "QN" ? 1 - $q : $q}]
                set_case_analysis $value($key) [sta::db_to_sta_pin [$inst findITerm $output]]
            } else {
                lappend still $key $inst
            }
        }
        set left $still
    }
    foreach {key inst} $registers {
        if {[info exists value($key)]} {
            unset_case_analysis [sta::db_to_sta_pin [$inst findITerm [register_output $inst]]]
        }
    }
    unset_case_analysis [get_ports {rst_n prst_n}]
    foreach {key inst} $left {
        miss "no reset value found for [$inst getName], the reset of $key"
    }
    return [array get value]
}

# Chains, once stitched: scan_in[i] through SI and QN to scan_out[i]
if {$stage eq "place"} {
    set reset_registers [reset_registers [array get chain_end_reset]]
    array set reset_register $reset_registers
    array set reset_value [reset_outputs $reset_registers]
    set sw_group [expr {$region ne "NULL" ? [lindex [$region getGroups] 0] : "NULL"}]
    set on_chain 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set scan_in  [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
            miss "chain $index has no scan ports"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set domains {}
        set roots {}
        set end_nets {}
        set last ""
        while {1} {
            lassign [next_on_chain $net] next end_nets
            if {$next eq "" || $length > 100000} {
                break
            }
            set last $next
            incr length
            set domain [expr {[$next getGroup] eq $sw_group ? "sw" : "ao"}]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set root [clock_root [$next findITerm CLK]]
            if {$root ni $roots} {
                lappend roots $root
            }
            set net [[$next findITerm QN] getNet]
        }
        set reaches_port 0
        foreach end_net $end_nets {
            if {[lsearch -exact [$end_net getBTerms] $scan_out] >= 0} {
                set reaches_port 1
            }
        }
        incr on_chain $length
        if {!$reaches_port} {
            miss "chain $index does not end on scan_out\[$index\]"
        }
        if {$length == 0} {
            miss "chain $index holds no flops"
        }
        if {[llength $domains] > 1 || [llength $roots] > 1} {
            miss "chain $index crosses domains ($domains) or clocks ($roots)"
        }
        set want_domain [expr {$index in $switched_chains ? "sw" : "ao"}]
        set want_root   [expr {$index in $pclk_chains ? "pclk" : "clk"}]
        if {$domains ne $want_domain || $roots ne $want_root} {
            miss "chain $index is on $domains $roots, not $want_domain $want_root"
        }
        set key "$want_domain,$want_root"
        set end_rule ""
        if {$last ne "" && [info exists reset_value($key)]} {
            set register $reset_register($key)
            set pin [sta::db_to_sta_pin [$register findITerm [register_output $register]]]
            set_case_analysis $reset_value($key) $pin
            set d [sim_value $last D]
            unset_case_analysis $pin
            set reset_name [string range [$register getName] 0 [string first "\$" [$register getName]]-1]
            if {$d ni {0 1}} {
                miss "chain $index ends on [$last getName], which its reset $reset_name does not set"
            } else {
                set end_rule ", ends on [$last getName], set to $d by $reset_name"
            }
        }
        puts [format "      chain %d: %5d flops, %s on %s%s" $index $length $domains $roots $end_rule]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$on_chain != $scan_flops} {
        miss "$on_chain flops on chains of $scan_flops scan flops"
    } else {
        pass "$scan_flops scan flops on $chain_count chains"
    }
}

# ==========================================================================
# Verdict
# ==========================================================================

if {$misses > 0} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
