# ==========================================================================
# pdn.tcl : VDD, VDD_SW and VSS grids with an M8 and M9 mesh
# ==========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set region [$block findRegion PD_SW]
set fence  [lindex [$region getBoundaries] 0]
set group  [lindex [$region getGroups] 0]

# ==========================================================================
# Supply nets
# ==========================================================================

foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# add_global_connection -region has been seen to leave cells on the first
# rule's net, so every member of the fence is moved over and counted.
set vdd_sw [$block findNet VDD_SW]
set moved 0
foreach inst [$group getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} {
        utl::error FLW 941 "pdn: [$inst getName] has no VDD pin"
    }
    if {[$iterm getNet] ne $vdd_sw} {
        $iterm connect $vdd_sw
        incr moved
    }
}
set on_switched 0
foreach iterm [$vdd_sw getITerms] {
    incr on_switched
}
puts "pdn: $on_switched pins on VDD_SW, $moved of them moved from VDD by script"

# ==========================================================================
# Voltage domains
# ==========================================================================

set_voltage_domain -name CORE  -power VDD    -ground VSS
set_voltage_domain -name PD_SW -power VDD_SW -ground VSS -region PD_SW

# ==========================================================================
# Strap plan
# ==========================================================================

# Both grids draw their straps on one lattice from the core's corner, so
# that the VSS straps of the two line up and can be joined across the
# fence boundary.
proc lattice_offset {offset start} {
    set pitch  [lindex $offset 1]
    set offset [lindex $offset 0]
    set shift  [expr {fmod($offset - $start, $pitch)}]
    if {$shift < 0} {
        set shift [expr {$shift + $pitch}]
    }
    return [format %.3f $shift]
}

set fence_dx [expr {double([$fence xMin] - [$core xMin]) / $dbu}]
set fence_dy [expr {double([$fence yMin] - [$core yMin]) / $dbu}]

# Nine of the ten switched macros stand in one row at the north edge, 10
# to 40 um beyond the nearest row of pads, and their current climbs to M9
# through the vertical layers. The switched grid's M5 straps stand at half
# the pitch, so that each macro's M4 rails meet three straps of a net, and
# are narrow, since every strap's via stacks to the M2 rails close the M3
# tracks beneath it. Dense M6 and M7 straps carry the current from the
# pad row to the macros; flow/pdn_trim.tcl thins them out south of that
# band (POST_PDN_TCL). An M7 strap may be at most 0.64 um wide (rule
# M7.W.2 of the kit's deck, which the LEF does not state), so M7 takes
# many narrow straps.
#            grid      layer  width  spacing  pitch  offset  direction
set straps {
             both      M6     0.288  0.096     1.8   0.513   y
             both      M7     0.608  0.292     1.8   0.600   x
             both      M8     1.600  1.100     5.4   0.900   y
             both      M9     1.600  1.100     5.4   0.900   x
             core      M5     0.120  0.072     5.4   0.300   x
             switched  M5     0.216  1.134     2.7   0.300   x
}

# ==========================================================================
# Grids
# ==========================================================================

foreach {grid domain} {core_grid CORE switched_grid PD_SW} {
    define_pdn_grid -name $grid -voltage_domains $domain -pins {M9}
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
    foreach {use layer width spacing pitch offset direction} $straps {
        if {$use ne "both" && "${use}_grid" ne $grid} {
            continue
        }
        if {$grid eq "switched_grid"} {
            set start [expr {$direction eq "x" ? $fence_dx : $fence_dy}]
            set offset [lattice_offset [list $offset $pitch] $start]
        }
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset
    }
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# M5 straps cross the macros' M4 rails. The grids go by master, since
# pdngen can't look up the escaped instance names, so a macro type must
# lie in one domain.
set switched_masters {}
set always_on_masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[$inst getGroup] eq $group} {
        set list switched_masters
    } else {
        set list always_on_masters
    }
    if {$master ni [set $list]} {
        lappend $list $master
    }
}
foreach master $switched_masters {
    if {$master in $always_on_masters} {
        utl::error FLW 942 "pdn: macros of $master stand in both domains"
    }
}

set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
foreach {grid domain masters} [list switched_macros PD_SW $switched_masters always_on_macros CORE $always_on_masters] {
    define_pdn_grid -name $grid -macro -voltage_domains $domain -cells $masters -halo $halo
    add_pdn_connect -grid $grid -layers {M4 M5}
}
