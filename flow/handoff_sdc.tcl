# ============================================================================
# handoff_sdc.tcl  Constraints of one mode, resolved on the final layout
# ============================================================================

# The port budgets follow the built clock tree, so the handed-off file holds
# their values on this layout at the slow corner, whose Liberty view and
# parasitics are the ones loaded. The parasitics are the hand-off's own
# extraction of that corner, made with the rules that sign-off uses.

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# The parasitics go in first, because the register of mean clock arrival is
# chosen from the clock latencies while the constraints are read. Without
# the flag the clocks stay ideal and every budget counts from the clock edge.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_DIR)/suva_tmu_$::env(HANDOFF_MODE).sdc
