# ==========================================================================
# handoff_flat.tcl : flat port timing of the routed block
# ==========================================================================

set start [clock seconds]
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(HANDOFF_ODB)]} {
    set design $::env(HANDOFF_ODB)
    read_db $design
} else {
    set design $::env(HANDOFF_NETLIST)
    read_verilog $design
    link_design fcvt
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set loaded [expr {[clock seconds] - $start}]

set out [open $::env(HANDOFF_FIGURES) w]
puts $out "# Flat port timing of $design at $::env(HANDOFF_CORNER), in ps and fF"

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
        puts $out [format "clock %s %s %.3f" [get_full_name $clock] [get_full_name $port] \
                       [get_property $port slew_max_rise]]
    }
}
set inputs  {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] in {power ground}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
        puts $out [format "port %s input %.3f %.3f" $name [get_property $port slew_max_rise] \
                       [get_property $port slew_max_fall]]
    } else {
        lappend outputs $port
        puts $out [format "port %s output %.4f" $name [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    }
}

# --------------------------------------------------------------------------
# Path ends
# --------------------------------------------------------------------------

# One line a path end: the figure of an input is its setup or hold
# requirement at the port against the clock edge at the clock port
# (data delay less capture latency plus the register's margin), the
# figure of an output its arrival after the launching edge. The capture
# latency is the arrival at the register's clock pin: under
# set_max_delay -ignore_clock_latency the end's own target clock delay
# is zero in one timer and the full latency in another.
proc write_ends {out port transition ends} {
    set exceptions 0
    foreach end $ends {
        set role [$end check_role]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set kind [expr {[$end is_path_delay] ? "exception" : "check"}]
        if {[get_property $port direction] eq "input"} {
            set clock [get_property $end endpoint_clock]
            set launch [get_property [lindex [get_property $end points] 0] arrival]
            set latency [get_property [$end target_clk_path] arrival]
            set margin [expr {[$end margin] * 1e12}]
            if {$role in {setup recovery "clock gating setup"}} {
                set check setup
                set figure [expr {$arrival - $launch - $latency + $margin}]
            } elseif {$role in {hold removal "clock gating hold"}} {
                set check hold
                set figure [expr {$latency - ($arrival - $launch) + $margin}]
            } else {
                set check [string map {" " _} $role]
                set figure $arrival
            }
        } else {
            set clock [get_property $end startpoint_clock]
            set check [expr {[$end min_max] eq "max" ? "late" : "early"}]
            set figure $arrival
        }
        if {$kind eq "exception"} {
            incr exceptions
        }
        set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_full_name $clock]}]
        set slack [expr {[$end slack] * 1e12}]
        puts $out [format "end %s %s %s %s %.3f %.3f %s %s" [get_full_name $port] $transition $check $clock \
                       $figure $slack $kind [get_full_name [get_property $end endpoint]]]
    }
    return $exceptions
}

# Inputs, as signed off. Ends under an exception share one path group, so
# such an input is timed again against each clock.
set queries [clock seconds]
foreach port $inputs {
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                      -group_path_count 1 -endpoint_path_count 1]
        if {[write_ends $out $port $transition $ends] > 0} {
            foreach clock [all_clocks] {
                set ends [find_timing_paths -${transition}_from $port -to $clock -path_delay min_max \
                              -group_path_count 1 -endpoint_path_count 1]
                write_ends $out $port $transition $ends
            }
        }
    }
}

# Outputs with the derates set aside, since the model's delay arcs take
# the top's derates. An exception on an output (set_max_delay
# -ignore_clock_latency, set_false_path -hold) hides the clock-to-output
# that the model carries, so such an output also gets its arrivals at the
# port, by clock edge. unset_path_exceptions is not used: a path search
# after it crashed OpenSTA.
unset_timing_derate
set excepted {}
foreach port $outputs {
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_to $port -path_delay min_max \
                      -group_path_count 1 -endpoint_path_count 1]
        if {[write_ends $out $port $transition $ends] > 0 && $port ni $excepted} {
            lappend excepted $port
        }
    }
}
foreach port $excepted {
    with_output_to_variable text [list report_arrival -digits 6 $port]
    set found 0
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late \
                 fall_early fall_late]} {
            foreach {transition check figure} [list rise early $rise_early rise late $rise_late \
                                                   fall early $fall_early fall late $fall_late] {
                puts $out [format "end %s %s %s %s %.3f 0.000 arrival %s" [get_full_name $port] $transition \
                               $check $clock $figure [get_full_name $port]]
            }
            incr found
        }
    }
    if {$found == 0} {
        error "handoff_flat: no arrival from a rising clock edge at [get_full_name $port]: $text"
    }
}

set finished [clock seconds]
puts $out [format "done %d inputs %d outputs, load %d s, paths %d s" [llength $inputs] [llength $outputs] \
               $loaded [expr {$finished - $queries}]]
close $out
puts "handoff_flat: $::env(HANDOFF_CORNER) [llength $inputs] inputs, [llength $outputs] outputs,\
      load $loaded s, paths [expr {$finished - $queries}] s"
