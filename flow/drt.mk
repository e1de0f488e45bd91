# ============================================================================
# drt.mk  Detailed route and ECO settings of both revisions
# ============================================================================

# ============================================================================
# Detailed route
# ============================================================================

# Detailed routing runs to convergence. The antennas that it leaves are not
# repaired in this stage. Run 021 repaired them here (diodes with a 30%
# ratio margin, the clock nets' non-default rules taken off first, drt.tcl):
# revision A took 2,299 diodes, and the flow's detailed route after them
# started over from the whole design (75,896 violations in its first pass,
# against 81,476 in the first route), about 100 minutes a round for up to
# three rounds; it was stopped and the route written before the repair
# (5_2_route_pre_antenna.odb) taken on. Run 017's repair here had stopped
# on GRT-0183. The ECO on the routed database (run 018) repaired revision
# A's antennas, but its reroute of the timing repair's nets set setup back.
# The antennas after detailed routing stay open (signoff/pending).
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_DIR)/drt.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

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
# The ECO's edits. Run 022's first start took all four (569 antenna cells,
# 167 clock buffers, the electrical and timing repairs; 2,389 nets
# rerouted in A, 1,736 in B): its detailed route read 50,835 violations
# (A) and 42,271 (B) in its first pass and still 8,936 and 4,698 after
# eleven, the last pass taking 16 minutes, and was stopped. The antenna
# cells and clock buffers are left out until a smaller change is seen to
# route.
export ECO_STEPS             = design timing
# The flow's barred cells, for the ECO's repairs (the finish stage's
# environment does not carry DONT_USE_CELLS; expanded when the stage runs,
# after the platform's configuration has added its list)
export ECO_DONT_USE_CELLS    = $(DONT_USE_CELLS)
