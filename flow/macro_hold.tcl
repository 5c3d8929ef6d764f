# ==========================================================================
# macro_hold.tcl : larger hold uncertainty at the macros' clock pins
# ==========================================================================

# Near the hold margin, sign-off's extracted hold at the fast corner came
# out up to 10.7 ps below the flow's global-route figure on macro inputs,
# and up to 7.5 ps below on register inputs (route run record). Repair
# keeps HOLD_SLACK_MARGIN at every end, and in the flow alone the macros'
# clock pins take FCVT_MACRO_HOLD_UNCERTAINTY of hold uncertainty in place
# of the constraints' own, in every mode.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name $::env(FCVT_MACRO_CLOCK_PINS) {
        if {[$inst findITerm $pin_name] ne "NULL"} {
            lappend macro_clock_pins {*}[get_pins "[$inst getName]/$pin_name"]
        }
    }
}
if {[llength $macro_clock_pins] == 0} {
    utl::error FLW 951 "macro_hold: no macro clock pin found"
}
foreach mode $::env(FCVT_MODES) {
    set_mode $mode
    set_clock_uncertainty -hold $::env(FCVT_MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
}
set_mode [lindex $::env(FCVT_MODES) 0]
puts "macro_hold: [llength $macro_clock_pins] macro clock pins at $::env(FCVT_MACRO_HOLD_UNCERTAINTY) ps of hold uncertainty"
