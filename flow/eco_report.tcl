# ==========================================================================
# eco_report.tcl : timing and supplies of the ECO layout
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_flow_dir [file dirname [file normalize [info script]]]
source [file join $::eco_flow_dir eco_timing.tcl]

eco_load $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

eco_report_clamp "eco: clamp path after the ECO (ECO extraction)"
fcvt_report_modes "eco: timing by mode after the ECO (ECO extraction)"

# --------------------------------------------------------------------------
# First cells of the ports
# --------------------------------------------------------------------------

set block  [ord::get_db_block]
set vdd    [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]
set group  [lindex [[$block findRegion PD_SW] getGroups] 0]

set ports 0
set switched {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    foreach iterm [$net getITerms] {
        set power [[$iterm getInst] findITerm VDD]
        if {$power ne "NULL" && [$power getNet] ne $vdd} {
            lappend switched "[$bterm getName] [[$iterm getInst] getName]"
        }
    }
}
puts "eco_report: $ports signal ports, [llength $switched] of their first cells off VDD"
foreach entry $switched {
    puts "eco_report: first cell off VDD: $entry"
}

# --------------------------------------------------------------------------
# Domains of the new cells
# --------------------------------------------------------------------------

# A new cell in PD_SW is on VDD_SW and any other on VDD, and a cell that
# only switched cells drive belongs to PD_SW.
set handle [open $::env(REPORTS_DIR)/eco_new_cells.txt]
set names [split [string trim [read $handle]] \n]
close $handle

set count(switched) 0
set count(always_on) 0
set mixed {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend mixed "$name (missing)"
        continue
    }
    set power [[$inst findITerm VDD] getNet]
    set in_group [expr {[$inst getGroup] eq $group}]
    set drivers 0
    set switched_drivers 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
            continue
        }
        incr drivers [llength [$net getBTerms]]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                incr drivers
                if {[[$other getInst] getGroup] eq $group} {
                    incr switched_drivers
                }
            }
        }
    }
    if {$in_group && $power eq $vdd_sw} {
        incr count(switched)
    } elseif {!$in_group && $power eq $vdd && ($drivers == 0 || $switched_drivers < $drivers)} {
        incr count(always_on)
    } else {
        lappend mixed $name
    }
}
puts "eco_report: new cells $count(switched) in PD_SW on VDD_SW, $count(always_on) outside it on VDD, [llength $mixed] in the wrong domain"
foreach name $mixed {
    puts "eco_report: new cell in the wrong domain: $name"
}

if {[llength $switched] > 0 || [llength $mixed] > 0} {
    utl::error FLW 865 "eco_report: ports or new cells on the wrong supply"
}
puts "eco_report: done"
