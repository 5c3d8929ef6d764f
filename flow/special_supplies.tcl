# ==========================================================================
# special_supplies.tcl : supply pins marked special for the DEF
# ==========================================================================

# Supply pins connected by script (fcvt_move_pin, as fence_cells.tcl and
# supplies.tcl do for cells that global_connect never reached) stay
# regular connections, and the DEF writer then lists them in NETS. Every
# pin on a supply net is marked special, so that the DEF has them all in
# SPECIALNETS. Source this after the last supply connection and before
# the database is written.

set block [ord::get_db_block]

set marked 0
set total  0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![$net isSpecial]} {
        $net setSpecial
    }
    foreach iterm [$net getITerms] {
        incr total
        if {![$iterm isSpecial]} {
            $iterm setSpecial
            incr marked
        }
    }
}

puts "special_supplies: $marked of $total supply pins marked special"
