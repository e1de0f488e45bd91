# ============================================================================
# drt.mk  Detailed route and ECO settings of both revisions
# ============================================================================

# ============================================================================
# Detailed route
# ============================================================================

# Detailed routing runs to convergence, and the stage writes its database
# on it. The antennas that it leaves are repaired by the ECO at the start of
# the finish stage: run 017's repair inside this stage (drt.tcl, with the
# router's incremental route) stopped revision A on GRT-0183 after a clean
# detailed route of 95 minutes, and the stage writes nothing on a fault.
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/drt.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ============================================================================
# ECO on the routed database
# ============================================================================

# The finish stage's first step copies the routed database; the ECO hook
# then repairs timing where the extracted routes miss, and the antennas that
# detailed routing left, and writes its result as that step's database.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
