# ============================================================================
# drt.mk  Detailed route and ECO settings of both revisions
# ============================================================================

# ============================================================================
# Detailed route
# ============================================================================

# Detailed routing runs to convergence. The antennas that it leaves are
# repaired in this stage by the flow's diodes and incremental detailed
# routes, with the clock nets' non-default rules taken off first (drt.tcl):
# run 017's repair here stopped on GRT-0183 in a clock net. The ECO on the
# routed database repaired revision A's antennas in run 018 (310 to 12
# nets), but its reroute of the timing repair's nets set setup back from
# -3.22 to -6.78 ns, so the antennas no longer wait for it.
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_DIR)/drt.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT  = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 3

# ============================================================================
# ECO on the routed database
# ============================================================================

# The finish stage's first step copies the routed database; the ECO hook
# then repairs timing where the extracted routes miss, and the antennas that
# detailed routing left, and writes its result as that step's database.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
