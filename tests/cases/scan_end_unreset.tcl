# ==========================================================================
# scan_end_unreset.tcl : bad case of the chain-end rule of the floorplan check
# ==========================================================================

# Swaps the last flop of chain 3 with the first flop of the same chain
# that holds a header queue's tail entry (u_hdrqN.tail[..]), a data
# register with no reset, so that the chain ends on a register that sw_rst
# does not set, as layout v13's chain 3 did. Each of the two flops
# takes the other's SI and QN nets. The check must then miss
# "chain 3 ends on ..., which its reset u_power.sw_rst does not set".

set block [ord::get_db_block]

proc edit_following {net} {
    # The flop whose SI the net reaches, through buffers and inverters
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
                return $inst
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

set flops {}
set inst [edit_following [[$block findBTerm "scan_in\[3\]"] getNet]]
while {$inst ne ""} {
    lappend flops $inst
    set inst [edit_following [[$inst findITerm QN] getNet]]
}
if {[llength $flops] < 3} {
    error "scan_end_unreset: chain 3 holds [llength $flops] flops"
}
set last [lindex $flops end]
set other ""
foreach inst [lrange $flops 0 end-2] {
    if {[regexp {^u_hdrq[0-9]\.tail\\\[} [$inst getName]]} {
        set other $inst
        break
    }
}
if {$other eq ""} {
    error "scan_end_unreset: chain 3 holds no tail entry of a header queue"
}

set si_last  [[$last findITerm SI] getNet]
set qn_last  [[$last findITerm QN] getNet]
set si_other [[$other findITerm SI] getNet]
set qn_other [[$other findITerm QN] getNet]
foreach {inst pin net} [list $last SI $si_other $last QN $qn_other $other SI $si_last $other QN $qn_last] {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
}
puts "scan_end_unreset: chain 3 now ends on [$other getName] in place of [$last getName]"
