# ==========================================================================
# handoff_layout.tcl : abstract LEF, DEF and pin order of fcvt
# ==========================================================================

read_db $::env(HANDOFF_ODB)

# The top routes over the block, so each layer is blocked only where the
# block has metal: -bloat_occupied_layers would cover M1 to M9 over the
# whole die. Shapes grow by a factor of 6, not the default 10, since at 8
# and 10 the gaps between the M8 and M9 straps close too (95% of each
# layer blocked, against 59% at 6).
write_abstract_lef -bloat_factor 6 $::env(HANDOFF_LEF)

# Pin order
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "handoff_layout: [$bterm getName] has [llength $bpins] pins, one expected"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set along [expr {$side in {west east} ? $y : $x}]
    lappend ports [list [lsearch {west east south north} $side] $along [$bterm getName] \
                       [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] \
                       [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set out [open $::env(HANDOFF_PINS) w]
puts $out [format "%-24s %-9s %-6s %-6s %10s %10s" port direction side layer x_um y_um]
foreach port [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $ports]]] {
    lassign $port order along name direction side layer x y
    puts $out [format "%-24s %-9s %-6s %-6s %10.3f %10.3f" $name $direction $side $layer $x $y]
}
close $out
puts "handoff_layout: [llength $ports] ports in the pin order"

# Supply pins that the layout scripts connected stay regular connections in
# the database, which the DEF writer lists in NETS, so every supply pin is
# marked special before the hand-off DEF is written.
source [file join [file dirname [info script]] special_supplies.tcl]
write_def $::env(HANDOFF_DEF)
