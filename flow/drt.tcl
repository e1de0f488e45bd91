# ============================================================================
# drt.tcl  Before detailed routing
# ============================================================================

# Sourced before detailed routing. The tie cells keep their padding through
# the stage. The antennas that detailed routing leaves are repaired by the
# ECO at the start of the finish stage (eco.tcl), not in this stage
# (route.mk).

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] diodes.tcl]

::tmu::pad_tie_cells
