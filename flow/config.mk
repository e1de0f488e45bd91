# ============================================================================
# config.mk  ORFS settings shared by both revisions
# ============================================================================

export DESIGN_NAME     = suva_tmu
export DESIGN_NICKNAME = suva_tmu
export PLATFORM        = sky130hd

FLOW_DIR = flow

# ============================================================================
# Views
# ============================================================================

SRAMS        = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_DIR     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(abspath build/flow/platform/$(sram).lef))
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(abspath build/flow/platform/$(sram).lib))
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Repair at both sign-off corners; the SRAMs have their typical view only.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES      = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

export SDC_FILE = constraints/suva_tmu.sdc

# The stock per-stage metric reports take about five minutes a stage at this
# size; the run records come from the project's own timing sessions on each
# stage's database instead.
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# The timing-driven placer repairs only virtually, so that no buffer is kept
# from an early, unspread placement; repair follows in the resize step. The
# routability mode stays off, because it raises the target density in the two
# ends to 0.7 and more, against the 60% limit of the first placement.
# A target density near the average utilization (about 44% in revision A
# and 49% in B after repair) spreads the logic over the free area: at 0.55,
# run 005 packed the band's east part, around the tables and the east end,
# and global routing overflowed there.
export PLACE_DENSITY          = 0.50
# The placer stops at 7% overflow instead of its default 10%. At 10%, on
# the netlist with the named response registers and the fitted wire values,
# revision B's first placement reached 60.1% in the 100 um bin at
# (1822, 1060), in the gap between the north row's u_buffer[5] and
# u_pid_weights[1] where the z-channels spill north (CI floorplan check),
# against the 60% limit of the first placement. With the pin channels
# (floorplan chapter, section 1.3) the placer's bins move, and at 7% the
# densest bin of revision B read 60.0% at (1922, 60), at the south edge of
# the middle, against 59.2% without them; it stops at 6%.
# The placer's pin-density adjustment inflates cells with many pins for
# routability. On the netlist of run 027 it added 57,160 um2 (8.7%) to
# revision B's movable area, the placer raised its target from 0.50 to the
# uniform density of 0.55 (GPL-0302), and the densest bin read 60.4% at
# (2622, 446) in the band above u_pid_weights[0] (61.6% at 5% overflow,
# 60.8% at 4%, 62.1% without timing-driven weights, 63.0% with net weights
# capped at 1.3). Without the adjustment the target is 0.51 and the densest
# bins read 55.6% (B) and 53.6% (A).
export GLOBAL_PLACEMENT_ARGS  = -overflow 0.06 -disable_pin_density_adjust
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place.tcl
# Repair buffers of wires that cross a table can stand 480 um from the
# nearest row, beyond the legalizer's default reach of 500 sites and 100
# rows (DPL-0036 in run 014), so it may move cells up to 600 um.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {600 600}

# ============================================================================
# Clock tree and repair
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
# The clock gates' branches are balanced against the ungated registers in
# flow/cts.tcl, from measured arrivals. Run 005 also buffered tree wires
# every 100 um (-distance_between_buffers 100), which put 20 buffers on a
# register's clock path instead of 6 and raised the insertion delay to
# 9.7 ns.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export TMU_SDC                = constraints/suva_tmu.sdc
# Wire parasitics of the estimates, fitted to sign-off's extraction
# (flow/layer_rc.tcl, make layer-rc)
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/layer_rc.tcl
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.05

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER      = met1
export MAX_ROUTING_LAYER      = met5
# The settings of the routing stages stand in a file of their own, which only
# the route and finish keys read, so that a change there does not restart
# placement and the tree.
include $(FLOW_DIR)/route.mk

# ============================================================================
# Finish
# ============================================================================

# The platform's final report analyses the drop on a net named VDD, which
# this block does not have (PSM-0028 in run 009). Sign-off's ir check
# judges the drop on VPWR and VGND from the feed points, so the flow's own
# analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
