# ==========================================================================
# eco_timing.tcl : timing setup and clamp path report of the ECO
# ==========================================================================

# --------------------------------------------------------------------------
# Load a routed database with every mode
# --------------------------------------------------------------------------

proc eco_load {odb sdc} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built 1
    uplevel #0 [list source [file join $::eco_flow_dir modes.tcl]]
    uplevel #0 [list source [file join $::eco_flow_dir macro_hold.tcl]]
}

# --------------------------------------------------------------------------
# Setup slack through the clamp, slow corner of each mode
# --------------------------------------------------------------------------

# Prints one line a mode and returns {mode slack ...} in ps. A mode in
# which case analysis holds the clamp has no timed path through it, and
# reads "held".
proc eco_report_clamp {title} {
    set pin [get_pins $::env(ECO_CLAMP)/$::env(ECO_CLAMP_PIN)]
    set result {}
    puts ""
    puts $title
    puts [format "  %-8s %10s %10s  %s" mode scene slack_ps endpoint]
    foreach mode $::env(FCVT_MODES) {
        set_mode $mode
        set scene [lindex [get_scenes -modes $mode -filter "name =~ *slow"] 0]
        if {$scene eq ""} {
            set scene [lindex [get_scenes -modes $mode] 0]
        }
        set paths [find_timing_paths -through $pin -path_delay max -scenes $scene]
        if {[llength $paths] == 0} {
            puts [format "  %-8s %10s %10s  %s" $mode [get_name $scene] held -]
            lappend result $mode held
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts [format "  %-8s %10s %10.1f  %s" $mode [get_name $scene] $slack $endpoint]
        lappend result $mode $slack
    }
    set_mode [lindex $::env(FCVT_MODES) 0]
    puts ""
    return $result
}
