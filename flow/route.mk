# ============================================================================
# route.mk  Global and detailed routing settings of both revisions
# ============================================================================

# ============================================================================
# Global route
# ============================================================================

# A route that leaves overflow is reported and the stage goes on, so that its
# congestion report can be read; detailed routing starts only on a clean
# global route (runs record the overflow).
#
# The congestion iterations move nets out of the crowded band onto longer
# paths: in run 015 the worst nets of the walk loop were routed four to six
# times their pins' spread, and revision A's setup went from +0.003 ns on
# placement parasitics to -6.77 ns on the global routes' (run record 015,
# section 7). The 10% of nets with the least slack therefore keep their
# place in the congestion iterations (-critical_nets_percentage), and the
# flow's repair on global-route parasitics runs, so that the detours that
# are left are buffered before detailed routing.
#
# The router gets 100 congestion iterations in one round. On run 027's tree
# stage of revision B its first 30 read 8,199 overflow at iteration 5, 377
# at 15, 2,210 at 20 and 446 at 25 (the pin-density adjustment of the placer
# made no difference: 426 at 25); the rounds that followed, one more net
# without its non-default rule and 30 iterations each, had brought it to 99
# after ten rounds. The gated subtrees now lose the rule before the route
# (route.tcl), so those rounds no longer come.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose -critical_nets_percentage 10
# The router weighs wire resistance for the nets with the least slack and
# gives them the upper layers. On run 029's tree stage of revision B, a
# global route without repair read -1.879 ns (TNS -603.0 ns, hold -0.313
# ns) with it and -2.762 ns (TNS -1,063.7 ns, hold -1.075 ns) without,
# both without overflow (run record 029, section 3). The flow passes it to
# its incremental routes as well, and route.tcl to its own.
export ENABLE_RESISTANCE_AWARE = 1
export SKIP_INCREMENTAL_REPAIR = 0
# The repairs of this stage (and the ECO's) aim at 80% of the slew and
# capacitance limits: sign-off's extraction of run 021's routes read 264
# (A) and 197 (B) slew pins and 92 and 87 capacitance pins over the limits
# at ss_100C_1v60, where the flow's estimates had left none.
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route.tcl

# Antennas: each SRAM input net gets its diode ahead of global routing, and
# the repair after global routing is the router's jumpers and this flow's
# diodes, whose legalization reaches 600 um (route.tcl).
export SKIP_ANTENNA_REPAIR          = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# Detailed routing and the ECO have their settings in drt.mk, so that a
# change to them does not redo the global route.
include $(FLOW_DIR)/drt.mk
