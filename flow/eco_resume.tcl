# ============================================================================
# eco_resume.tcl  The ECO on the routed database, resumed from a checkpoint
# ============================================================================

# Run by `make eco-resume ECO_RESUME_ROUND=N` through the flow's run target.
# Each round of the ECO (eco.tcl) writes 6_1_eco_roundK.odb after its
# detailed route; this session reads the checkpoint of round N-1 and does
# the rest of the ECO from round N on: the same code as an unbroken finish
# stage, so the result equals that of `make finish` at the same thread
# count. It serves a finish stage that was stopped after a round, since
# each round's detailed route takes about an hour at this size.

source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(ECO_RESUME_ROUND)] || ![string is integer -strict $::env(ECO_RESUME_ROUND)]
    || $::env(ECO_RESUME_ROUND) < 2} {
    error "eco_resume: ECO_RESUME_ROUND must be 2 or more"
}
set checkpoint 6_1_eco_round[expr {$::env(ECO_RESUME_ROUND) - 1}].odb
if {![file exists [file join $::env(RESULTS_DIR) $checkpoint]]} {
    error "eco_resume: no checkpoint $checkpoint in $::env(RESULTS_DIR)"
}
load_design $checkpoint 5_route.sdc

namespace eval ::tmu {}
set ::tmu::eco_resume_round $::env(ECO_RESUME_ROUND)
# The checkpoint holds no fill cells (the ECO takes them out first): the
# platform's list, which the route stage placed.
set ::tmu::fill_masters $::env(FILL_CELLS)
source [file join [file dirname [info script]] eco.tcl]
