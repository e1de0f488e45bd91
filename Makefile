# ============================================================================
# Makefile  Suva-TMU builds, flow and checks
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help
MAKEFLAGS     += --no-builtin-rules

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON           ?= python3

.PHONY: help FORCE
help:
	@echo "make synth                      synthesis into build/synth"
	@echo "make floorplan LEVEL=tmu_a      floorplan, pins, macros, taps, power grid, scan swap"
	@echo "make globalplace LEVEL=tmu_a    global placement and scan stitching"
	@echo "make place|cts|route|finish     later stages of LEVEL (tmu_a or tmu_b)"
	@echo "make ci-flow                    synthesis and both levels to global placement, checked"
	@echo "make check-floorplan LEVEL=...  floorplan and scan targets on the placed database"
	@echo "make check-pins                 west, east and south pins equal in both levels"
	@echo "make check-cases                each check fails on its bad input"
	@echo "make pins-doc                   doc/pins.rst from both levels' final databases"
	@echo "make check-scan LEVEL=tmu_a      shift through every scan chain of the final netlist"
	@echo "make signoff                     both levels to GDS, sign-off and own checks"
	@echo "make handoff LEVEL=tmu_a         hand-off views of a finished level"
	@echo "make check-views LEVEL=tmu_a     read the hand-off views back as the chip owner does"
	@echo "make check-views-case            the view check fails on a broken copy of the views"
	@echo "make prove-sorter               sorter against mutant 98, proof and covers (about 15 min)"
	@echo "make prove-sorter-case          the sorter proof fails on a visible mutation"
	@echo "make ci                         every CI step, counted, in build/ci"

FORCE:

# ============================================================================
# Flow
# ============================================================================

LEVELS    := tmu_a tmu_b
LEVEL     ?= tmu_a
NUM_CORES ?= 4
WORK_ROOT ?= build

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# ----------------------------------------------------------------------------
# Input keys
# ----------------------------------------------------------------------------

# A stage restarts only when the content of its inputs changes: its key file
# is rewritten only when the hashes of those inputs differ from the last run.
define write_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

# ----------------------------------------------------------------------------
# Run-time platform copies
# ----------------------------------------------------------------------------

SRAMS     := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PLATFORM  := build/flow/platform
VIEWS     := $(foreach sram,$(SRAMS),$(PLATFORM)/$(sram).lef $(PLATFORM)/$(sram).lib)

# The kit's SRAM abstracts carry no antenna data, so nets into them would pass
# check_antennas and break the rule in the GDS. Each input gets a gate area.
$(PLATFORM)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The 0.04 ns limit on the address and mask inputs is the top of the view's
# table, not a device limit, and stops repair at the slow corner. The SDC sets
# the limit of these pins instead.
$(PLATFORM)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

.PHONY: views
views: $(VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(WORK_ROOT)/synth
NETLIST   := $(SYNTH_DIR)/suva_tmu.v
RTL_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# Levels built side by side take the netlist as it stands, so that neither
# starts a synthesis of its own.
ifeq ($(NETLIST_READY),)
$(SYNTH_DIR)/inputs.key: $(RTL_FILES) $(wildcard design.json) flow/synth.tcl FORCE
	$(write_key)

$(NETLIST): $(SYNTH_DIR)/inputs.key
	@mkdir -p $(@D)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log > /dev/null
endif

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

WORK    := $(WORK_ROOT)/$(LEVEL)
RESULTS := $(WORK)/results/sky130hd/suva_tmu/base
KEYS    := $(WORK)/keys
ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/$(LEVEL)/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

CONFIG      := flow/config.mk flow/$(LEVEL)/config.mk flow/setup.tcl flow/layer_rc.tcl flow/layer_rc_fit.tcl
CONSTRAINTS := constraints/suva_tmu.sdc

$(KEYS)/floorplan.key: $(NETLIST) $(VIEWS) $(CONFIG) $(CONSTRAINTS) \
                       flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl \
                       flow/tapcell.tcl flow/pdn.tcl FORCE
	$(write_key)

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(CONSTRAINTS) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan
	$(ORFS) RUN_SCRIPT=flow/macros.tcl RUN_LOG_NAME_STEM=2_2_floorplan_macro run
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(KEYS)/globalplace.key: $(RESULTS)/2_floorplan.odb $(CONFIG) flow/place.tcl flow/scan.tcl FORCE
	$(write_key)

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/globalplace.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(KEYS)/place.key: $(RESULTS)/3_3_place_gp.odb $(CONFIG) flow/place.tcl FORCE
	$(write_key)

$(RESULTS)/3_place.odb: $(KEYS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(KEYS)/cts.key: $(RESULTS)/3_place.odb $(CONFIG) $(CONSTRAINTS) flow/cts.tcl flow/relocate.tcl FORCE
	$(write_key)

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(ORFS) do-cts

$(KEYS)/grt.key: $(RESULTS)/4_cts.odb $(CONFIG) flow/route.mk flow/route.tcl flow/diodes.tcl flow/clock_leaves.tcl FORCE
	$(write_key)

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	$(ORFS) do-5_1_grt

$(KEYS)/route.key: $(RESULTS)/5_1_grt.odb $(CONFIG) flow/drt.mk flow/drt.tcl flow/diodes.tcl FORCE
	$(write_key)

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# SKIP_ECO=1 makes the final database and GDS from the routed database as it
# is, without the ECO hook, so that sign-off can read the route itself
# (run 017, where the ECO's detailed route stopped on DRT-1010). It is kept
# in the finish key, so a change of it redoes the stage. The ECO was off by
# default from run 022 to run 024: its setup repair took revision A from
# -1.94 to -0.66 ns on its estimates, but the repaired nets came back from
# the incremental global route with detours and the final database read
# -14.52 ns. Since run 025 it runs by default with its hold step alone
# (eco.mk): on run 023's routed database of revision B it took sign-off's
# hold from -0.032 ns (tt) and -0.015 ns (ff) to +0.031 ns at every corner,
# left setup at -2.073 ns (-2.070 before) and routed clean, in 43 minutes.
SKIP_ECO ?= 0
$(KEYS)/finish.key: $(RESULTS)/5_route.odb $(CONFIG) flow/route.mk flow/drt.mk flow/eco.mk flow/eco.tcl flow/diodes.tcl flow/clock_leaves.tcl FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "SKIP_ECO=$(SKIP_ECO)"; } > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv -f $@.$$$$ $@; fi


$(RESULTS)/6_final.gds: $(KEYS)/finish.key
	$(ORFS) $(if $(filter 1,$(SKIP_ECO)),POST_DENSITY_FILL_TCL=) do-finish do-gds

# The flow's wire parasitics, fitted again to a routed level: its final DEF
# and sign-off's extraction of it at the slow and the fast corner (the
# parasitics folder of a sign-off run of that level).
LAYER_RC_SIGNOFF ?= build/signoff/$(LEVEL)/parasitics
.PHONY: layer-rc
layer-rc:
	$(PYTHON_EXE) scripts/fit_layer_rc.py $(RESULTS)/6_final.def \
	  slow=$(LAYER_RC_SIGNOFF)/ss_100C_1v60.spef fast=$(LAYER_RC_SIGNOFF)/ff_n40C_1v95.spef > flow/layer_rc_fit.tcl.new
	mv flow/layer_rc_fit.tcl.new flow/layer_rc_fit.tcl

.PHONY: floorplan globalplace place cts globalroute route finish
floorplan:   $(RESULTS)/2_floorplan.odb
globalplace: $(RESULTS)/3_3_place_gp.odb
place:       $(RESULTS)/3_place.odb
cts:         $(RESULTS)/4_cts.odb
globalroute: $(RESULTS)/5_1_grt.odb
route:       $(RESULTS)/5_route.odb
finish:      $(RESULTS)/6_final.gds

# Feed points for [power] in the level's sign-off configuration
.PHONY: power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	TMU_ODB=$< TMU_FEEDS=$(RESULTS)/power_sources.toml TMU_REVISION=$(if $(filter tmu_b,$(LEVEL)),B,A) \
	PLACE_SITE=unithd $(OPENROAD) flow/feeds.tcl
	@echo "$(RESULTS)/power_sources.toml"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO on the routed database is the first step of the finish stage
# (flow/eco.tcl, hooked after density fill): `make finish` repeats it.
# A finish stage stopped after an ECO round resumes from that round's
# checkpoint and ends as `make finish` does (flow/eco_resume.tcl):
#   make eco-resume LEVEL=tmu_a ECO_RESUME_ROUND=2
ECO_RESUME_ROUND ?= 2
.PHONY: eco-resume
eco-resume:
	test -f $(RESULTS)/6_1_eco_round$(shell expr $(ECO_RESUME_ROUND) - 1).odb
	rm -f $(RESULTS)/6_1_fill.odb
	$(ORFS) ECO_RESUME_ROUND=$(ECO_RESUME_ROUND) RUN_SCRIPT=$(abspath flow/eco_resume.tcl) RUN_LOG_NAME_STEM=6_1_eco_resume run
	test -f $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

.PHONY: globalplace-all
globalplace-all: $(NETLIST) $(VIEWS)
	$(MAKE) --no-print-directory -j2 $(addprefix globalplace-,$(LEVELS))

globalplace-%: FORCE
	$(MAKE) --no-print-directory globalplace LEVEL=$* NETLIST_READY=1

# ============================================================================
# Checks
# ============================================================================

STAGE         ?= 3_place
OPENROAD       = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
LEVEL_RESULTS  = $(WORK_ROOT)/$(1)/results/sky130hd/suva_tmu/base
FLOORPLAN_ODB ?= $(RESULTS)/$(STAGE).odb
CHECK_SDC     ?= $(CONSTRAINTS)
PINS_ODB_A    ?= $(call LEVEL_RESULTS,tmu_a)/$(STAGE).odb
PINS_ODB_B    ?= $(call LEVEL_RESULTS,tmu_b)/$(STAGE).odb
CASES         := $(WORK_ROOT)/cases

.PHONY: check-floorplan check-pins check-cases
check-floorplan: $(VIEWS)
	TMU_REVISION=$(if $(filter tmu_b,$(LEVEL)),B,A) TMU_ODB=$(FLOORPLAN_ODB) TMU_STAGE=$(STAGE) TMU_SDC=$(CHECK_SDC) \
	TMU_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAMS),$(PLATFORM)/$(sram).lib)" \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 \
	$(OPENROAD) scripts/check_floorplan.tcl

check-pins:
	TMU_ODB_A=$(PINS_ODB_A) TMU_ODB_B=$(PINS_ODB_B) $(OPENROAD) scripts/compare_pins.tcl

# The pin table for the chip owner comes from the final databases.
.PHONY: pins-doc
pins-doc: STAGE = 6_final
# PIN_RUN names the run whose databases the table is read from
pins-doc: PIN_RUN ?=
pins-doc:
	TMU_ODB_A=$(PINS_ODB_A) TMU_ODB_B=$(PINS_ODB_B) TMU_PIN_TABLE=doc/pins.rst TMU_PIN_RUN="$(PIN_RUN)" $(OPENROAD) scripts/pin_table.tcl

# Each check runs once on a copy of a placed database with planted faults,
# and must name every one of them.
check-cases: $(VIEWS)
	@mkdir -p $(CASES)
	TMU_ODB=$(call LEVEL_RESULTS,tmu_a)/$(STAGE).odb TMU_FAULTY=$(CASES)/floorplan_faults.odb \
	$(OPENROAD) tests/cases/floorplan_faults.tcl > $(CASES)/floorplan_faults.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan LEVEL=tmu_a TMU_PENDING=/dev/null FLOORPLAN_ODB=$(CASES)/floorplan_faults.odb \
	  CHECK_SDC=tests/cases/unmatched.sdc > $(CASES)/check_floorplan.log 2>&1
	for item in sdc_queries die_area macro_rows pin_channels strip halos density pin_sides east_pins scan_chains; do \
	  grep -q "^FAIL  $$item " $(CASES)/check_floorplan.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	grep -q "^FAIL  macro_rows .*u_buffer\[2\] has its top edge" $(CASES)/check_floorplan.log || { echo "check_floorplan missed the south edge"; exit 1; }
	TMU_ODB=$(call LEVEL_RESULTS,tmu_b)/$(STAGE).odb TMU_FAULTY=$(CASES)/pins_moved.odb \
	$(OPENROAD) tests/cases/pins_moved.tcl > $(CASES)/pins_moved.log 2>&1
	! $(MAKE) --no-print-directory check-pins PINS_ODB_B=$(CASES)/pins_moved.odb > $(CASES)/compare_pins.log 2>&1
	for item in west_east_south north; do \
	  grep -q "^FAIL  $$item " $(CASES)/compare_pins.log || { echo "compare_pins missed $$item"; exit 1; }; \
	done
	@echo "Both checks name every planted fault"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_ODB ?= $(RESULTS)/6_final.odb

.PHONY: check-scan check-scan-case
check-scan:
	scripts/scan_shift.sh $(SCAN_ODB)

# One scan enable is cut in a copy of the database, so the check must fail.
check-scan-case:
	@mkdir -p build/scan
	TMU_ODB=$(SCAN_ODB) TMU_FAULTY=build/scan/broken.odb $(OPENROAD) tests/cases/scan_chain_broken.tcl > build/scan/broken.log 2>&1
	! scripts/scan_shift.sh build/scan/broken.odb > build/scan/broken_check.log 2>&1
	grep -q "^scan_shift: FAIL" build/scan/broken_check.log

# ----------------------------------------------------------------------------
# Sorter proof against mutant 98
# ----------------------------------------------------------------------------

PROVE      := $(WORK_ROOT)/prove
CELL_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SORTER_SBY := sby -j 1 -f tb/formal/sorter.sby

# Functional model of the clock gate cell, without its UDP, which
# tb/formal/formal_models.v provides as a module
$(PROVE)/sky130_fd_sc_hd__sdlclkp_2.v: $(CELL_MODEL)
	@mkdir -p $(@D)
	awk '/^`ifndef SKY130_FD_SC_HD__SDLCLKP_2_FUNCTIONAL_V/ {keep = 1} keep {print} \
	     /^`endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_2_FUNCTIONAL_V/ {keep = 0}' $< > $@
	grep -q '^module sky130_fd_sc_hd__sdlclkp_2' $@ || { echo "clock gate model not found"; exit 1; }

.PHONY: prove-sorter prove-sorter-case
prove-sorter: $(PROVE)/sky130_fd_sc_hd__sdlclkp_2.v
	@mkdir -p $(PROVE)/sorter
	tb/formal/sorter_mutant.py rtl/tmu_sorter.sv $(PROVE)/sorter/tmu_sorter_mutant.sv tb/formal/sorter_mutant_98.json
	export SORTER_CELL=$(PROVE)/sky130_fd_sc_hd__sdlclkp_2.v SORTER_MUTANT=$(PROVE)/sorter/tmu_sorter_mutant.sv; \
	$(SORTER_SBY) --prefix $(PROVE)/sorter/run cover > $(PROVE)/sorter/cover.log 2>&1 || { tail -n 20 $(PROVE)/sorter/cover.log; exit 1; }; \
	$(SORTER_SBY) --prefix $(PROVE)/sorter/run prove > $(PROVE)/sorter/prove.log 2>&1 || { tail -n 20 $(PROVE)/sorter/prove.log; exit 1; }
	grep -E "summary: (reached|Elapsed clock)" $(PROVE)/sorter/cover.log | sed 's/^.*summary: /cover  /'
	grep -E "summary: (successful|Elapsed clock)" $(PROVE)/sorter/prove.log | sed 's/^.*summary: /prove  /'

# The copy carries the rank key fault of mutant 29 besides mutant 98, so the
# proof must end in a counterexample; an error or a time-out fails the case.
prove-sorter-case: $(PROVE)/sky130_fd_sc_hd__sdlclkp_2.v
	@mkdir -p $(PROVE)/sorter_case
	tb/formal/sorter_mutant.py rtl/tmu_sorter.sv $(PROVE)/sorter_case/tmu_sorter_mutant.sv \
	  tb/formal/sorter_mutant_98.json tests/cases/sorter_rank_key_bit4.json
	! SORTER_CELL=$(PROVE)/sky130_fd_sc_hd__sdlclkp_2.v SORTER_MUTANT=$(PROVE)/sorter_case/tmu_sorter_mutant.sv \
	  $(SORTER_SBY) --prefix $(PROVE)/sorter_case/run prove > $(PROVE)/sorter_case/prove.log 2>&1
	test -f $(PROVE)/sorter_case/run_prove/FAIL || { tail -n 20 $(PROVE)/sorter_case/prove.log; exit 1; }
	grep "summary:   failed assertion" $(PROVE)/sorter_case/prove.log | sed 's/^.*summary: */case  /'

# ============================================================================
# Release sign-off
# ============================================================================

# Every level from synthesis to GDS, then the sign-off command and the
# project's own checks on the final databases.
.PHONY: signoff finish-%
finish-%: FORCE
	$(MAKE) --no-print-directory finish LEVEL=$* NETLIST_READY=1

signoff: $(NETLIST) $(VIEWS)
	$(MAKE) --no-print-directory -j2 $(addprefix finish-,$(LEVELS))
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level -j $(NUM_CORES) || status=1; \
	  $(MAKE) --no-print-directory check-floorplan LEVEL=$$level STAGE=6_final || status=1; \
	done; \
	$(MAKE) --no-print-directory check-pins STAGE=6_final || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-scan LEVEL=$$level || status=1; \
	done; \
	scripts/run_bench.sh || status=1; \
	scripts/xcheck.sh || status=1; \
	$(MAKE) --no-print-directory prove-sorter || status=1; \
	$(MAKE) --no-print-directory prove-sorter-case || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, abstract, timing model and parasitics per corner, final netlist and
# the sign-off SDC of each mode, from the final database of LEVEL.
HANDOFF_ROOT    ?= build/views
HANDOFF_DIR     := $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
HANDOFF_SPEF    := $(HANDOFF_DIR)/suva_tmu_ss_100C_1v60.spef
RCX_DIR         := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 := max
RCX_tt_025C_1v80 := nom
RCX_ff_n40C_1v95 := min
HANDOFF_ENV      = HANDOFF_DIR=$(HANDOFF_DIR) FINAL_ODB=$(RESULTS)/6_final.odb \
                   TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                   HANDOFF_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(PLATFORM)/$(sram).lef)"

.PHONY: handoff handoff-corners
handoff-corners: $(RESULTS)/6_final.gds $(VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/suva_tmu.gds
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_ENV) HANDOFF_CORNER=$(corner) HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(RCX_$(corner)).calibre \
	  HANDOFF_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib $(foreach sram,$(SRAMS),$(PLATFORM)/$(sram).lib)" \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$(corner).log 2>&1;)

# The constraints of each mode are resolved on the slow corner's parasitics
# that the corner sessions write, so they come after them.
handoff: handoff-corners
	$(foreach mode,$(HANDOFF_MODES),\
	  $(HANDOFF_ENV) HANDOFF_MODE=$(mode) HANDOFF_SDC=constraints/$(mode).sdc HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_LIBS="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAMS),$(PLATFORM)/$(sram).lib)" \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/handoff_$(mode).log 2>&1;)
	$(MAKE) --no-print-directory handoff-record

# The levels are placed and repaired apart, so their final netlists differ in
# buffers. Each view folder records instead the hash of the synthesized
# netlist that its level's floorplan took.
.PHONY: handoff-record
handoff-record: $(RESULTS)/1_2_yosys.v
	@mkdir -p $(HANDOFF_DIR)
	sha256sum $< > $(HANDOFF_DIR)/synthesis.sha256

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------

OTHER_LEVEL = $(filter-out $(LEVEL),$(LEVELS))
VIEWS_ENV   = VIEWS_DIR=$(HANDOFF_DIR) VIEWS_OTHER=$(HANDOFF_ROOT)/$(OTHER_LEVEL) \
              VIEWS_WORK=$(WORK_ROOT)/check_views/$(LEVEL) VIEWS_CORNERS="$(HANDOFF_CORNERS)" VIEWS_MODES="$(HANDOFF_MODES)" \
              VIEWS_SDC=constraints/func.sdc TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# One session for the abstract, the netlist and the records, then one per
# corner, so that no session holds two corners' timing models.
.PHONY: check-views check-views-case
check-views:
	@status=0; \
	$(VIEWS_ENV) $(OPENROAD) scripts/check_views.tcl || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$$corner.lib \
	  $(OPENROAD) scripts/check_views.tcl || status=1; \
	done; \
	exit $$status

# Revision A's views with one pin on the wrong edge of the abstract, the ff
# timing model missing and the functional SDC with ideal clocks and no
# reference pins. The check must fail and name all three.
check-views-case:
	rm -rf $(CASES)/views
	@mkdir -p $(CASES)/views
	VIEWS_SOURCE=$(HANDOFF_ROOT)/tmu_a VIEWS_BROKEN=$(CASES)/views/tmu_a VIEWS_MOVED_PIN=link4_valid VIEWS_DROPPED_CORNER=ff_n40C_1v95 \
	VIEWS_IDEAL_MODE=func $(OPENROAD) tests/cases/views_broken.tcl > $(CASES)/views_broken.log 2>&1
	ln -s $(abspath $(HANDOFF_ROOT)/tmu_b) $(CASES)/views/tmu_b
	! $(MAKE) --no-print-directory check-views LEVEL=tmu_a HANDOFF_ROOT=$(CASES)/views > $(CASES)/check_views.log 2>&1
	grep -q "^FAIL  pin_edges .*link4_valid" $(CASES)/check_views.log || { echo "check_views missed the moved pin"; exit 1; }
	grep -q "^FAIL  liberty .*ff_n40C_1v95" $(CASES)/check_views.log || { echo "check_views missed the missing corner"; exit 1; }
	grep -q "^FAIL  view_sdc .*func: .*no set_propagated_clock on .*no -reference_pin" $(CASES)/check_views.log \
	  || { echo "check_views missed the ideal clocks of the functional SDC"; exit 1; }
	grep -q "^PASS  view_sdc .*shift: " $(CASES)/check_views.log || { echo "check_views failed the intact shift SDC"; exit 1; }
	@echo "check_views names the moved pin, the missing corner and the ideal clocks"

# ============================================================================
# Continuous integration
# ============================================================================

# CI builds in its own folders, so that it never meets a release run in
# build/synth or build/tmu_a and build/tmu_b.
CI         := build/ci
CI_STAGE   := 3_3_place_gp
CI_MAKE     = $(MAKE) --no-print-directory WORK_ROOT=$(CI) STAGE=$(CI_STAGE)
CI_RESULTS  = $(CI)/$(1)/results/sky130hd/suva_tmu/base
# Steps of one group run side by side; the second group reads the placed
# databases of the first, and the third shares the four-state check's folder
# with the second. The flow places both levels with seven threads each, so
# that CI keeps to about 20 minutes; the sorter's proof (one thread, about
# 14 minutes) runs in the first group beside them.
CI_FIRST   := lock function flow prove
CI_SECOND  := early-tmu_a early-tmu_b floorplan-tmu_a floorplan-tmu_b \
              pins cases scan scan-case xcheck prove-case
CI_THIRD   := xcheck-case
CI_STEPS   := $(CI_FIRST) $(CI_SECOND) $(CI_THIRD)
CI_CORES   := 7

# Items of the floorplan check that stop the flow itself
FLOW_ITEMS := sdc_queries constrained macro_rows supplies

.PHONY: ci ci-lock ci-function ci-flow ci-pins ci-cases ci-xcheck ci-xcheck-case ci-prove ci-prove-case
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/*.result
	@for group in "$(CI_FIRST)" "$(CI_SECOND)" "$(CI_THIRD)"; do \
	  for step in $$group; do \
	    ( if $(MAKE) --no-print-directory ci-$$step > $(CI)/$$step.log 2>&1; then echo pass; else echo fail; fi > $(CI)/$$step.result ) & \
	  done; \
	  wait; \
	done
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI)/$$step.result 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); echo "PASS  $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step  ($(CI)/$$step.log)"; tail -n 15 $(CI)/$$step.log | sed 's/^/      /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lock:
	signoff lock

ci-function:
	signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants --out $(CI)/function -j $(NUM_CORES)

ci-flow:
	$(CI_MAKE) globalplace-all NUM_CORES=$(CI_CORES)
	@for level in $(LEVELS); do \
	  $(CI_MAKE) check-floorplan LEVEL=$$level > $(CI)/$$level/flow_check.log 2>&1 || true; \
	done
	@missing=0; \
	for level in $(LEVELS); do \
	  for item in $(FLOW_ITEMS); do \
	    line=$$(grep -m 1 -E "^(PASS|FAIL)  $$item " $(CI)/$$level/flow_check.log || true); \
	    echo "$$level  $${line:-FAIL  $$item  not reported}"; \
	    case "$$line" in "PASS  "*) ;; *) missing=1 ;; esac; \
	  done; \
	done; \
	[ $$missing -eq 0 ]

ci-early-%: FORCE
	signoff run signoff/$*.toml --early $(call CI_RESULTS,$*)/$(CI_STAGE).odb --out $(CI)/early_$*

ci-floorplan-%: FORCE
	$(CI_MAKE) check-floorplan LEVEL=$*

ci-pins:
	$(CI_MAKE) check-pins

ci-cases:
	$(CI_MAKE) check-cases

ci-scan:
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(call CI_RESULTS,tmu_a)/$(CI_STAGE).odb

ci-scan-case:
	$(MAKE) --no-print-directory check-scan-case SCAN_ODB=$(call CI_RESULTS,tmu_a)/$(CI_STAGE).odb

ci-xcheck:
	scripts/xcheck.sh

ci-prove:
	$(CI_MAKE) prove-sorter

ci-prove-case:
	$(CI_MAKE) prove-sorter-case

# The patch holds the core reset inactive, so the check must fail on it.
ci-xcheck-case:
	! scripts/xcheck.sh tests/cases/xcheck_without_core_reset.patch
	grep -q "^XCHECK FAIL" build/xcheck/xcheck.log
