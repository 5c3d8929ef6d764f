# ==========================================================================
# check_clocks.tcl : clock skew, insertion delay and clock-pin slew
# ==========================================================================

# Reads the routed layout (CHECK_DEF with CHECK_LEFS), its extracted
# parasitics (CHECK_SPEF) and one corner's Liberty (CHECK_LIBS), and times
# the constraints (CHECK_SDC) in CHECK_MODE with the trees built.

proc fail {text} {
    puts "FAIL check_clocks: $text"
    exit 2
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_LIBS CHECK_LEFS CHECK_CORNER CHECK_MODE
              CHECK_SKEW_PS CHECK_INSERTION_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LIBS) $::env(CHECK_LEFS)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}

# --------------------------------------------------------------------------
# Layout and parasitics
# --------------------------------------------------------------------------

suppress_message STA 1212

if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)

    set ::env(TIMING_MODE) $::env(CHECK_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
} message]} {
    fail "the layout or constraints could not be read: $message"
}

# The trees are judged by their own delays, without the derates that the
# constraints put on every path.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# --------------------------------------------------------------------------
# Skew and insertion delay
# --------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set failed 0
set clocks [all_clocks]
if {[llength $clocks] == 0} {
    fail "the constraints define no clock"
}

foreach clock $clocks {
    set clock_name [get_name $clock]
    set arrivals {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            fail "no arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
    if {[llength $arrivals] == 0} {
        fail "clock $clock_name reaches no register"
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    set verdict PASS
    if {$skew > $::env(CHECK_SKEW_PS) || $high > $::env(CHECK_INSERTION_PS)} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%s check_clocks: %s %s %s, %d registers, insertion %.1f to %.1f ps (mean %.1f, at most %s), skew %.1f ps (at most %s), clock-pin slew up to %.1f ps" \
              $verdict $corner $mode $clock_name [llength $arrivals] $low $high $mean \
              $::env(CHECK_INSERTION_PS) $skew $::env(CHECK_SKEW_PS) $worst_slew]
}

# --------------------------------------------------------------------------
# Clock-pin slew against the constraints' clock-path limit
# --------------------------------------------------------------------------

set limit ""
set handle [open $::env(CHECK_SDC)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp -- {-clock_path} $line]
        && [regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> value]} {
        set limit $value
    }
}
close $handle
if {$limit eq ""} {
    puts "NOTE check_clocks: the constraints set no clock-path slew limit, so clock-pin slew is reported and not judged"
} else {
    set over 0
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            incr over
        }
    }
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    if {$over > 0} {
        set failed 1
    }
    puts [format "%s check_clocks: %s %s clock-pin slew up to %.1f ps (at most %s), %d pins over" \
              $verdict $corner $mode $worst $limit $over]
}

exit $failed
