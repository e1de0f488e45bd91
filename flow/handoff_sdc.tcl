# ============================================================================
# handoff_sdc.tcl  Constraints of one mode, resolved on the final layout
# ============================================================================

# The port budgets of the constraints follow the built clock tree, so the
# handed-off file holds their values on this layout at the slow corner,
# whose Liberty view is the one loaded.

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/suva_tmu_$::env(HANDOFF_MODE).sdc
