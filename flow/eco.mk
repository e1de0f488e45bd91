# ============================================================================
# eco.mk  ECO settings of both revisions (finish stage)
# ============================================================================

# ============================================================================
# ECO on the routed database
# ============================================================================

# The finish stage's first step copies the routed database; the ECO hook
# then repairs timing where the extracted routes miss, and the antennas that
# detailed routing left, and writes its result as that step's database.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
# Rounds of extraction, repair and reroute. Each round's detailed route
# takes about an hour on either level (run 022: the first pass of round 1
# read 50,835 violations in A and 42,271 in B, and the passes took about
# four minutes each), so one round and the last antenna round fit the
# stage's time; a second round would repair what the first one's reroute
# changed (run 018's reroute took setup from -3.2 to -6.8 ns in A).
export ECO_ROUNDS            = 1
# The ECO's edits. Run 022's first start took antennas, clock leaves,
# design and timing (569 antenna cells, 167 clock buffers, the electrical
# and timing repairs; 2,389 nets rerouted in A, 1,736 in B): its detailed
# route read 50,835 violations (A) and 42,271 (B) in its first pass and
# still 8,936 and 4,698 after eleven, and was stopped; the setup repair's
# reroute had set setup back before (runs 018, 022). Since run 025 the ECO
# takes the hold step alone: on run 023's routed database of revision B
# (a trial in a build folder of its own) it inserted 5 hold buffers and one
# delay cell, rerouted 427 nets, routed clean in 37 minutes, and sign-off's
# slack check of the result read hold +0.031 ns at every corner (setup
# -2.073 ns against -2.070 ns before).
export ECO_STEPS             = hold
# The hold step repairs hold alone, to this margin at both corners of the
# ECO's extraction: run 023's sign-off of revision B read hold misses of
# -0.015 ns at ff_n40C_1v95 (4 endpoints) and -0.032 ns at tt_025C_1v80
# (3 endpoints), all on queue-slot scan hops into last_position, after the
# flow's repair to 0.05 ns on global-route parasitics; the typical corner,
# which neither the flow nor the ECO times, read 0.017 ns below the fast one.
export ECO_HOLD_MARGIN       = 0.05
# The flow's barred cells, for the ECO's repairs (the finish stage's
# environment does not carry DONT_USE_CELLS; expanded when the stage runs,
# after the platform's configuration has added its list)
export ECO_DONT_USE_CELLS    = $(DONT_USE_CELLS)
