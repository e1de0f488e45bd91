# ============================================================================
# handoff.tcl  Hand-off views of one level at one corner
# ============================================================================

# One corner per session: with several loaded, the timing model of the fast
# corner would take the slow clock-to-output and hide hold misses at the top.

set out_dir $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The PDK's extraction rules of the corner: max at ss, nom at tt, min at ff
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out_dir/suva_tmu_$corner.spef
read_spef $out_dir/suva_tmu_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read as signed off: after the parasitics and with the flag set, so that
# both clocks are propagated and the port budgets count from the register
# of mean clock arrival on this tree.
set ::clock_tree_built 1

# The functional constraints are read without their driving cells, because
# the timing model would count a port's driving cell into every arc of that
# port. The chip's own drivers take their place at the top.
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sta_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name suva_tmu_$corner $out_dir/suva_tmu_$corner.lib

if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/suva_tmu.lef
    write_verilog $out_dir/suva_tmu.v
}
