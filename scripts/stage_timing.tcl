# ============================================================================
# stage_timing.tcl  Timing of a global-route database with the constraints
#                   as signed off (functional mode, clock tree built)
# ============================================================================
#
# Run through ORFS's generic target on a work folder that holds the stage's
# database and its SDC under results/sky130hd/suva_tmu/base:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tmu_b/config.mk \
#     WORK_HOME=<folder> NUM_CORES=1 RUN_SCRIPT=$PWD/scripts/stage_timing.tcl \
#     RUN_LOG_NAME_STEM=stage_timing TMU_CHECKOUT=$PWD run
#
# It reads the stage's database with the flow's wire values, then the
# repository's functional constraints with ::clock_tree_built set, so that
# the clocks are propagated and the port budgets refer to the built tree,
# and reports setup and hold at the flow's corner on global-route
# parasitics. It reads no extraction, so its figures are estimates.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 4_cts.sdc
if {![info exists ::env(TMU_CHECKOUT)]} {
    error "stage_timing: TMU_CHECKOUT (the repository's folder) is not set"
}
set ::clock_tree_built 1
cd $::env(TMU_CHECKOUT)
read_sdc constraints/func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
