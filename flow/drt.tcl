# ============================================================================
# drt.tcl  Before detailed routing
# ============================================================================

# Sourced before detailed routing. The tie cells keep their padding through
# the stage. The wrapper below serves the flow's antenna repair after
# detailed routing, which drt.mk leaves off since run 021.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] diodes.tcl]

::tmu::pad_tie_cells

# The flow repairs antennas after detailed routing by diodes and an
# incremental detailed route, up to MAX_REPAIR_ANTENNAS_ITER_DRT rounds.
# Run 017's repair here stopped on GRT-0183 (heap underflow) in a clock net
# after a clean route of 95 minutes and wrote nothing. The tree's
# non-default rules, which that fault follows, have done their work once
# the clock nets are routed, so they are taken off ahead of the repair; the
# routed database is written first, so that a fault in the repair leaves
# the route itself (5_2_route_pre_antenna.odb). The repair keeps a margin
# of 30% under each ratio, since detailed routing of its changed nets moves
# wires again (run 019 left 295 nets over the limit after a clean global
# route repair).
if {[info commands ::tmu::repair_antennas_post_route] eq ""} {
    rename ::repair_antennas ::tmu::repair_antennas_post_route
    proc ::repair_antennas {args} {
        set checkpoint [file join $::env(RESULTS_DIR) 5_2_route_pre_antenna.odb]
        if {![file exists $checkpoint]} {
            write_db $checkpoint
        }
        set cleared 0
        foreach net [[::tmu::block] getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                incr cleared
            }
        }
        utl::report "tmu: non-default rule taken off $cleared routed nets ahead of the antenna repair"
        if {"-ratio_margin" ni $args} {
            lappend args -ratio_margin 30
        }
        return [::tmu::repair_antennas_post_route {*}$args]
    }
}
