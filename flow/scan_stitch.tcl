# ==========================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==========================================================================

source [file join [file dirname [info script]] domains.tcl]

set block [ord::get_db_block]
set sw    [lindex [[$block findRegion PD_SW] getGroups] 0]

# Chains 0 to 3 are switched, 4 to 6 always-on on clk, 7 always-on on pclk.
array set chains_of {
    sw,clk  {0 1 2 3}
    ao,clk  {4 5 6}
    ao,pclk {7}
}

# --------------------------------------------------------------------------
# Clock root of a register
# --------------------------------------------------------------------------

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
        set inst   [$driver getInst]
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

# --------------------------------------------------------------------------
# Scan flops by domain and clock
# --------------------------------------------------------------------------

array set members {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
        continue
    }
    set domain [expr {[$inst getGroup] eq $sw ? "sw" : "ao"}]
    set root   [clock_root [$inst findITerm CLK]]
    if {![info exists chains_of($domain,$root)]} {
        utl::error FLW 961 "scan_stitch: [$inst getName] is in $domain on clock '$root', which no chain serves"
    }
    lassign [$inst getLocation] x y
    lappend members($domain,$root) [list $inst $x $y $edge]
}

# --------------------------------------------------------------------------
# Registers that their domain's reset sets
# --------------------------------------------------------------------------

# The last flop of a chain drives scan_out in function too, so it must be
# known from its domain's reset on: sw_rst for the switched chains, the
# synchronized rst_n and prst_n for the always-on chains. A flop is set by
# a reset when its D pin is a constant while the reset's register holds
# its reset value, by constant propagation through the Liberty functions.
# FCVT_SCAN_END_RESET names the reset register of each domain and clock.
array set reset_of {}
foreach {key pattern} $::env(FCVT_SCAN_END_RESET) {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 967 "scan_stitch: [llength $found] registers match the reset $pattern of $key, one expected"
    }
    set reset_of($key) [lindex $found 0]
}

proc output_iterm {inst} {
    foreach name {QN Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    utl::error FLW 968 "scan_stitch: the reset register [$inst getName] has no Q or QN"
}

proc sim_value {inst pin} {
    return [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm $pin]]]
}

# The constants of the mode under which the design is loaded are lifted
# first, so that no flop counts as set only because of the mode.
array set mode_case {}
foreach port {scan_en test_mode} {
    set value [sta::pin_case_logic_value [sta::find_pin $port]]
    if {$value in {0 1}} {
        set mode_case($port) $value
        unset_case_analysis [get_ports $port]
    }
}

# Reset values of the reset registers: the asynchronous ones with rst_n and
# prst_n low, then each synchronous one with the registers before it at
# their reset values.
set_case_analysis 0 [get_ports {rst_n prst_n}]
array set reset_value {}
set pending [array names reset_of]
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
    set still {}
    foreach key $pending {
        set inst $reset_of($key)
        set inverted [expr {[[[output_iterm $inst] getMTerm] getName] eq "QN"}]
        set value X
        if {[$inst findITerm SETN] ne "NULL" && [$inst findITerm RESETN] ne "NULL"} {
            if {[sim_value $inst SETN] eq "0" && [sim_value $inst RESETN] eq "1"} {
                set value 1
            } elseif {[sim_value $inst SETN] eq "1" && [sim_value $inst RESETN] eq "0"} {
                set value 0
            }
        } elseif {[$inst findITerm D] ne "NULL"} {
            set value [sim_value $inst D]
        }
        if {$value in {0 1}} {
            set reset_value($key) [expr {$inverted ? 1 - $value : $value}]
            set_case_analysis $reset_value($key) [sta::db_to_sta_pin [output_iterm $inst]]
        } else {
            lappend still $key
        }
    }
    set pending $still
}
foreach key [array names reset_value] {
    unset_case_analysis [sta::db_to_sta_pin [output_iterm $reset_of($key)]]
}
unset_case_analysis [get_ports {rst_n prst_n}]
if {[llength $pending] > 0} {
    utl::error FLW 969 "scan_stitch: no reset value found for the reset of $pending"
}

# Flops set by their own domain's reset
array unset ::fcvt_set_by_reset
array set ::fcvt_set_by_reset {}
foreach key [array names members] {
    if {![info exists reset_of($key)]} {
        utl::error FLW 970 "scan_stitch: FCVT_SCAN_END_RESET names no reset for $key"
    }
    set pin [sta::db_to_sta_pin [output_iterm $reset_of($key)]]
    set_case_analysis $reset_value($key) $pin
    set count 0
    foreach flop $members($key) {
        set inst [lindex $flop 0]
        if {[sim_value $inst D] in {0 1}} {
            set ::fcvt_set_by_reset([$inst getName]) 1
            incr count
        }
    }
    unset_case_analysis $pin
    puts [format "scan_stitch: %s, %d of %d flops set by the reset %s (%s at %d)" $key $count \
              [llength $members($key)] [$reset_of($key) getName] \
              [[[output_iterm $reset_of($key)] getMTerm] getName] $reset_value($key)]
}

foreach port [array names mode_case] {
    set_case_analysis $mode_case($port) [get_ports $port]
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# Each domain is cut into bands by x, one a chain, and each band is walked
# in rows of 5 um, east and west in turn. Falling-edge flops go to the
# front of their chain, so that no bit is lost between the two edges.
set row_pitch [expr {5 * [$block getDbUnitsPerMicron]}]

# A chain may end on a flop that its domain's reset sets, and not on a
# synchronizer's first stage.
proc may_end {inst} {
    foreach pattern $::env(FCVT_SCAN_NO_END) {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return [info exists ::fcvt_set_by_reset([$inst getName])]
}

proc serpentine {flops row_pitch} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y edge
        set row [expr {$y / $row_pitch}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {$edge eq "L" ? 0 : 1}] $row $along $inst]
    }
    set order {}
    foreach item [lsort -command compare_keys $keyed] {
        lappend order [lindex $item 3]
    }
    return $order
}

proc compare_keys {a b} {
    foreach i {0 1 2} {
        set diff [expr {[lindex $a $i] - [lindex $b $i]}]
        if {$diff != 0} {
            return [expr {$diff < 0 ? -1 : 1}]
        }
    }
    return 0
}

array set chain {}
foreach key [array names members] {
    set flops [lsort -integer -index 1 $members($key)]
    set count [llength $chains_of($key)]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set order [serpentine [lrange $flops $first $last] $row_pitch]

        # The flop nearest the end of the walk that may end the chain ends it.
        set tail [llength $order]
        while {$tail > 0 && ![may_end [lindex $order [expr {$tail - 1}]]]} {
            incr tail -1
        }
        if {$tail == 0} {
            utl::error FLW 962 "scan_stitch: chain [lindex $chains_of($key) $band] holds no flop that may end it"
        }
        set ending [lindex $order [expr {$tail - 1}]]
        set order  [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list $ending]]

        set chain([lindex $chains_of($key) $band]) $order
    }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc scan_clamp {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_scan_clamp\\\\?\\\[$index\\\\?\\\]\\.u_clamp\\.u_and\$" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 965 "scan_stitch: chain $index has no clamp u_scan_clamp\[$index\].u_clamp.u_and"
}

# Each flop keeps its chain and place in the database, so that the chains
# can be reordered once the clock trees stand.
proc mark_chain {inst index position} {
    foreach {name value} [list fcvt_scan_chain $index fcvt_scan_position $position] {
        set property [odb::dbIntProperty_find $inst $name]
        if {$property eq "NULL"} {
            odb::dbIntProperty_create $inst $name $value
        } else {
            $property setValue $value
        }
    }
}

for {set index 0} {$index < 8} {incr index} {
    if {![info exists chain($index)]} {
        utl::error FLW 963 "scan_stitch: chain $index has no flops"
    }
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 964 "scan_stitch: scan_in or scan_out $index is missing"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $chain($index) {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        mark_chain $inst $index $position
        incr position
    }

    # A switched chain ends on the data input of its always-on clamp in
    # front of the port, the other chains on the port itself. The constant
    # that drove the input or port goes with its net.
    if {$index in $::env(FCVT_SCAN_CLAMPED_CHAINS)} {
        set clamp [scan_clamp $index]
        set data_pin [$clamp findITerm A]
        set old_net [$data_pin getNet]
        fcvt_move_pin $data_pin $previous
    } else {
        set old_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
    }
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }

    puts [format "scan_stitch: chain %d, %5d flops, from %s to %s" $index [llength $chain($index)] \
              [[lindex $chain($index) 0] getName] [[lindex $chain($index) end] getName]]
}
