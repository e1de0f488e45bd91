# ============================================================================
# eco.tcl  One timing ECO round on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction, one file per corner, where a run has left it
set spef_dir build/signoff/$::env(TMU_LEVEL)/parasitics
set spef_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
set extracted 1
foreach {corner name} $spef_corners {
    if {![file exists $spef_dir/$name.spef]} { set extracted 0 }
}
if {$extracted} {
    foreach {corner name} $spef_corners {
        read_spef -corner $corner $spef_dir/$name.spef
    }
} else {
    utl::warn FLW 901 "no sign-off parasitics in $spef_dir, estimating from global routes"
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing_helper

# Only new and resized cells move: the others are locked while placing.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
}
::tmu::pad_tie_cells
detailed_placement -max_displacement {600 600}
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Nets whose pins changed or moved lose their old wires before rerouting.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $before $inst_name]
            || [lindex [dict get $before $inst_name] 1] ne [[$iterm getInst] getLocation]} {
            set moved 1
        }
    }
    if {$moved && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::report "Rerouting $rerouted nets"

# ----------------------------------------------------------------------------
# Routing, antennas and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/5_route_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route_eco.sdc
