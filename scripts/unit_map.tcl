# ============================================================================
# unit_map.tcl  Placed registers and macros by unit, for unit_map.py
# ============================================================================
#
# Usage: ODB=DATABASE OUT=LIST openroad -exit -no_init scripts/unit_map.tcl
# Writes the die, every macro box and every named register with its unit.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set registers 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $out [format "macro %.2f %.2f %.2f %.2f %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $name]
        continue
    }
    if {![$inst isPlaced] || ![regexp {^u_} $name]} continue
    if {![string match "*df*" [[$inst getMaster] getName]]} continue
    if {[regexp {^u_tracklet_path\.g_channel\[(\d)\]\.u_zchannel} $name -> channel]} {
        set unit zchannel$channel
    } elseif {[regexp {^u_tracklet_path\.(u|g)_([a-z_]+)} $name -> - unit]} {
    } elseif {[regexp {^u_([a-z_]+)} $name -> unit]} {
    }
    puts $out [format "cell %.2f %.2f %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $unit]
    incr registers
}
close $out
if {$registers == 0} {
    puts stderr "unit_map: FAIL no placed register in $::env(ODB)"
    exit 1
}
puts "unit_map: $registers registers written to $::env(OUT)"
