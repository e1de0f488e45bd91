# ============================================================================
# route.mk  Global and detailed routing settings of both revisions
# ============================================================================

# ============================================================================
# Global route
# ============================================================================

# A route that leaves overflow is reported and the stage goes on, so that its
# congestion report can be read; detailed routing starts only on a clean
# global route (runs record the overflow). The incremental repair at global
# route stays off: the repair after the tree and the ECO stage on the routed
# database take timing instead.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route.tcl

# Antennas are only reported after global routing (route.tcl); the flow's
# own repair there is left out as well.
export SKIP_ANTENNA_REPAIR     = 1

# ============================================================================
# Detailed route
# ============================================================================

# Detailed routing runs to convergence. The flow's diode repair after it is
# left out, because a diode that its legalizer cannot place ends the stage
# without a database (DPL-0036 in runs 009 and 014); antennas are to be
# repaired on the routed database.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
