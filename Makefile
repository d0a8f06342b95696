LEVEL ?= fwd_engine
BUILD ?= build/$(LEVEL)
LEVEL_DIR = flow/$(LEVEL)
THREADS ?= 4

include tools/flow.mk

# platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= L R
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES = fakeram_256x128 fakeram7_256x32
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIB_FILES = $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)

# corners: SS for the flow, FF and TT for the block views
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
CORNERS = slow fast typical
corner_code_slow = SS
corner_code_fast = FF
corner_code_typical = TT

# the platform bars the weakest cells to ease congestion
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*

# fillers after routing; decaps are left out, because their metal can break spacing to the wires
FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS = TAPCELL* FILLER*

# layout streams
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_GDS_CELLS = fakeram.*
PYTHON_EXE ?= python3

# levels
COMMON_RTL = rtl/common/bier_pkg.sv rtl/common/clock_gate.sv
RTL_fwd_engine ?= rtl/fwd_engine
RTL_replica_arbiter ?= rtl/replica_arbiter
RTL_bier_replicator ?= rtl/bier_replicator
SOURCES_fwd_engine = $(COMMON_RTL) $(sort $(wildcard $(RTL_fwd_engine)/*.sv))
SOURCES_replica_arbiter = $(COMMON_RTL) $(sort $(wildcard $(RTL_replica_arbiter)/*.sv))
SOURCES_bier_replicator = $(COMMON_RTL) rtl/common/reset_synchronizer.sv \
  $(sort $(wildcard $(RTL_fwd_engine)/*.sv $(RTL_replica_arbiter)/*.sv $(RTL_bier_replicator)/*.sv))
BLACKBOXES_bier_replicator = fwd_engine replica_arbiter
SOURCES = $(SOURCES_$(LEVEL))
BLACKBOXES = $(BLACKBOXES_$(LEVEL))

# the top is placed from the partitions' abstracts
BLOCKS_bier_replicator = fwd_engine replica_arbiter
BLOCKS = $(BLOCKS_$(LEVEL))
BLOCK_LEFS = $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block).lef)
block_libs = $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block)_$(1).lib)
BLOCK_LIB_FILES = $(call block_libs,slow)
BLOCK_FAST_LIB_FILES = $(call block_libs,fast)
BLOCK_GDS_FILES = $(foreach block,$(BLOCKS),build/$(block)/6_final.gds)
# the arbiter's north and south pins stand straight across from the engines' replica pins
FACING_LEF_replica_arbiter = build/fwd_engine/abstract/fwd_engine.lef
FACING_LEF = $(FACING_LEF_$(LEVEL))
SDC_FILE = constraints/$(LEVEL)_func.sdc
SDC_SHIFT_FILE = constraints/$(LEVEL)_shift.sdc

# layout sessions
export LEVEL BUILD LEVEL_DIR PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES
export SDC_FILE SDC_SHIFT_FILE DONT_USE_CELLS FILL_CELLS PHYSICAL_CELLS CORNERS
export BLOCK_LEFS BLOCK_LIB_FILES BLOCK_FAST_LIB_FILES FACING_LEF
export SCAN_EN_FREE = 1

# content stamps
# a stage is redone when the content of its inputs or settings changes, never for a date alone
FORCE:
# the new stamp takes the shell's process number, so that two makes in one build folder can't take
# each other's file
define stamp
@mkdir -p $(@D)
@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(1)'; } | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# every stage times the design, so at the top it also follows the partitions' timing views
FLOW_LIB = flow/lib/flow.tcl $(LEVEL_DIR)/setup.tcl $(SDC_FILE) $(SDC_SHIFT_FILE) $(BLOCK_LIB_FILES) \
  $(BLOCK_FAST_LIB_FILES)

.PHONY: synth floorplan scan_swap global_place scan_stitch place cts global_route route fill final gds views
.PHONY: def checks equiv abstract ci ci-flow signoff signoff_base release bump_sources clean
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
scan_swap: $(BUILD)/2_2_scan_swap.odb
global_place: $(BUILD)/3_1_global_place.odb
scan_stitch: $(BUILD)/3_2_scan_stitch.odb
place: $(BUILD)/3_3_place.odb
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_route.odb
fill: $(BUILD)/5_3_fill.odb
final: $(BUILD)/6_final.gds $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(BUILD)/reports/6_final_$(mode)_$(corner).rpt))
gds: $(BUILD)/6_final.gds
def: $(BUILD)/3_3_place.def

# synthesis
$(BUILD)/stamps/synth: $(SOURCES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) FORCE
	$(call stamp,$(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS) $(BLACKBOXES))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -rf $(BUILD)/1_synth.stages
	$(RUN_SYNTHESIS) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/logs/1_synth.log

# layout stages
# $(call layout_stage,name,script and inputs)
define layout_stage
$(BUILD)/stamps/$(1): $(2) $(FLOW_LIB) FORCE
	$$(call stamp,$(VT_LIST) $(DONT_USE_CELLS))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$$(RUN_LAYOUT) -log $(BUILD)/logs/$(1).log $(firstword $(filter flow/lib/%,$(2)))
endef

$(eval $(call layout_stage,2_1_floorplan,flow/lib/floorplan.tcl $(BUILD)/1_synth.v $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/pdn.tcl $(wildcard $(LEVEL_DIR)/frozen_pins.txt) $(BLOCK_LEFS) $(BLOCK_LIB_FILES) $(FACING_LEF) $(POST_FLOORPLAN_TCL)))
$(eval $(call layout_stage,2_2_scan_swap,flow/lib/scan_swap.tcl $(BUILD)/2_1_floorplan.odb $(POST_SCAN_SWAP_TCL)))
$(eval $(call layout_stage,3_1_global_place,flow/lib/global_place.tcl $(BUILD)/2_2_scan_swap.odb $(PRE_GLOBAL_PLACE_TCL)))
$(eval $(call layout_stage,3_2_scan_stitch,flow/lib/scan_stitch.tcl $(BUILD)/3_1_global_place.odb))
$(eval $(call layout_stage,3_3_place,flow/lib/place.tcl $(BUILD)/3_2_scan_stitch.odb $(POST_PLACE_TCL)))
$(eval $(call layout_stage,4_cts,flow/lib/clock_tree.tcl flow/lib/scan_order.tcl $(BUILD)/3_3_place.odb $(LEVEL_DIR)/clock.tcl $(PRE_CTS_TCL) $(POST_CTS_TCL)))
$(eval $(call layout_stage,5_1_global_route,flow/lib/global_route.tcl $(BUILD)/4_cts.odb $(FAST_LIB_FILES) $(BLOCK_FAST_LIB_FILES) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)))
$(eval $(call layout_stage,5_2_route,flow/lib/detail_route.tcl $(BUILD)/5_1_global_route.odb $(POST_DETAIL_ROUTE_TCL)))
$(eval $(call layout_stage,5_3_fill,flow/lib/fill.tcl $(BUILD)/5_2_route.odb))

# final layout: database, DEF and netlists, then the parasitics from the DEF
$(BUILD)/stamps/6_final: flow/lib/final.tcl flow/lib/extract.tcl $(BUILD)/5_3_fill.odb $(FLOW_LIB) FORCE
	$(call stamp,$(PHYSICAL_CELLS) $(CORNERS))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final_equiv.v \
  $(foreach corner,$(CORNERS),$(BUILD)/6_final_$(corner).spef) &: $(BUILD)/stamps/6_final
	$(RUN_LAYOUT) -log $(BUILD)/logs/6_final.log flow/lib/final.tcl
	$(RUN_LAYOUT) -log $(BUILD)/logs/6_final_extract.log flow/lib/extract.tcl

# final timing, one session a mode and corner as sign-off times it
# the slow session of each mode also writes the constraints as read
$(BUILD)/reports/6_final_%.rpt: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef flow/lib/final_report.tcl $(FLOW_LIB)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  LIB_FILES="$(call corner_libs,$(corner_code_$(word 2,$(subst _, ,$*))))" \
	  BLOCK_LIB_FILES="$(call block_libs,$(word 2,$(subst _, ,$*)))" \
	  $(RUN_LAYOUT) -log $(BUILD)/logs/6_final_$*.log flow/lib/final_report.tcl
	@grep '^6_final ' $(BUILD)/logs/6_final_$*.log

$(BUILD)/6_final_%.sdc: $(BUILD)/reports/6_final_%_slow.rpt
	@test -s $@

# stream: the DEF with the cells' and partitions' layouts
$(BUILD)/stamps/gds: $(BUILD)/6_final.def flow/lib/merge_gds.py $(GDS_FILES) $(BLOCK_GDS_FILES) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) $(EMPTY_GDS_CELLS))

$(BUILD)/6_final.gds: $(BUILD)/stamps/gds
	$(PYTHON_EXE) flow/lib/merge_gds.py --tech $(KLAYOUT_TECH) --def $(BUILD)/6_final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) --gds $(GDS_FILES) $(BLOCK_GDS_FILES) \
	  --empty '$(EMPTY_GDS_CELLS)' --out $@ > $(BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/6_final_gds.log

# placed views: DEF for the early sign-off, netlist for the equivalence check
$(BUILD)/stamps/views: $(BUILD)/3_3_place.odb flow/lib/write_views.tcl $(FLOW_LIB) FORCE
	$(call stamp,$(VT_LIST))

$(BUILD)/3_3_place.def $(BUILD)/3_3_place.v $(BUILD)/3_3_place_equiv.v &: $(BUILD)/stamps/views
	$(RUN_LAYOUT) -log $(BUILD)/logs/3_3_write_views.log flow/lib/write_views.tcl

# flow checks on the placed design
checks: $(BUILD)/3_3_place.odb
	CHECK_STAGE=3_3_place CHECK_SDC_FILE=$(SDC_FILE) $(RUN_LAYOUT) -log $(BUILD)/logs/checks_func.log flow/lib/checks.tcl
	CHECK_STAGE=3_3_place CHECK_SDC_FILE=$(SDC_SHIFT_FILE) $(RUN_LAYOUT) -log $(BUILD)/logs/checks_shift.log flow/lib/checks.tcl

# equivalence of the placed or routed netlist with the RTL, scan held off
EQUIV_STAGE ?= 3_3_place
equiv: $(BUILD)/$(EQUIV_STAGE)_equiv.v $(BUILD)/1_synth.v
	@echo "equivalence of $(BUILD)/$(EQUIV_STAGE)_equiv.v with the RTL"
	@$(RUN_EQUIVALENCE)

# block abstract: LEF and one timing view a corner, each corner in a session of its own
# the top is built from the routed partitions; ABSTRACT_STAGE=3_3_place serves early work at the top
ABSTRACT_STAGE ?= 6_final
# ABSTRACT_PARASITICS names a sign-off run's parasitics folder, read in place of the flow's
abstract_parasitics = $(if $(ABSTRACT_PARASITICS),$(addprefix $(ABSTRACT_PARASITICS)/,SS.spef FF.spef TT.spef),\
  $(if $(filter 6_final,$(ABSTRACT_STAGE)),$(foreach corner,$(CORNERS),$(BUILD)/6_final_$(corner).spef)))
abstract: $(foreach corner,$(CORNERS),$(BUILD)/abstract/$(LEVEL)_$(corner).lib) $(BUILD)/abstract/$(LEVEL).lef

$(BUILD)/stamps/abstract: $(BUILD)/$(ABSTRACT_STAGE).odb $(abstract_parasitics) flow/lib/abstract.tcl $(FLOW_LIB) FORCE
	$(call stamp,$(ABSTRACT_STAGE) $(VT_LIST) $(CORNERS))

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/stamps/abstract
	@mkdir -p $(@D)
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=lef $(RUN_LAYOUT) -log $(BUILD)/logs/abstract_lef.log flow/lib/abstract.tcl

$(BUILD)/abstract/$(LEVEL)_%.lib: $(BUILD)/stamps/abstract
	@mkdir -p $(@D)
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_PARASITICS=$(ABSTRACT_PARASITICS) VIEW=$* BLOCK_VIEW=1 \
	  LIB_FILES="$(call corner_libs,$(corner_code_$*))" \
	  $(RUN_LAYOUT) -log $(BUILD)/logs/abstract_$*.log flow/lib/abstract.tcl

# partition views for the top
# the partition's own stamps decide what is redone, so its make is always asked; a partition named
# in HELD_BLOCKS is read as it stands, while its own runs go on elsewhere
define block_views
build/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS),build/$(1)/abstract/$(1)_$(corner).lib) &: FORCE
	$$(MAKE) LEVEL=$(1) BUILD=build/$(1) abstract

build/$(1)/6_final.gds: FORCE
	$$(MAKE) LEVEL=$(1) BUILD=build/$(1) gds
endef
$(foreach block,$(filter-out $(HELD_BLOCKS),$(BLOCKS)),$(eval $(call block_views,$(block))))

# hand-off views: one level's with LEVEL=NAME, else every level of the base and the 1.25 ns revision
# the revision's rounds read the parasitics of the base's sign-off runs, so those runs must stand first
ifeq ($(origin LEVEL),file)
views:
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) BUILD=build/$(level) views &&) true
	@for level in $(SIGNOFF_LEVELS); do \
	  test -s $(ECO_BASE_SIGNOFF)/$$level/report.json || \
	    { echo "views: no sign-off run of $$level in $(ECO_BASE_SIGNOFF), which the revision's rounds read (make signoff)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory eco
else
VIEWS = $(BUILD)/views
views: $(BUILD)/6_final.gds $(BUILD)/abstract/$(LEVEL).lef $(BUILD)/6_final.v \
  $(foreach corner,$(CORNERS),$(BUILD)/abstract/$(LEVEL)_$(corner).lib $(BUILD)/6_final_$(corner).spef) \
  $(foreach mode,func shift,$(BUILD)/6_final_$(mode).sdc)
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(LEVEL).gds
	cp $(BUILD)/abstract/$(LEVEL).lef $(VIEWS)/$(LEVEL).lef
	cp $(BUILD)/6_final.v $(VIEWS)/$(LEVEL).v
	$(foreach corner,$(CORNERS),cp $(BUILD)/abstract/$(LEVEL)_$(corner).lib $(VIEWS)/$(LEVEL)_$(corner).lib &&) true
	$(foreach corner,$(CORNERS),cp $(BUILD)/6_final_$(corner).spef $(VIEWS)/$(LEVEL)_$(corner).spef &&) true
	$(foreach mode,func shift,cp $(BUILD)/6_final_$(mode).sdc $(VIEWS)/$(LEVEL)_$(mode).sdc &&) true
endif

# continuous integration: the project's script, and within it the engine through placement, its
# checks, equivalence and the early view
ci:
	THREADS=$(THREADS) scripts/ci.sh

ci-flow:
	$(MAKE) LEVEL=fwd_engine SYNTH_THREADS=$(THREADS) place
	$(MAKE) LEVEL=fwd_engine checks
	$(MAKE) LEVEL=fwd_engine equiv
	$(MAKE) LEVEL=fwd_engine def

# every level of the base and the 1.25 ns revision to its stream and sign-off, partitions first, then the project's own
# checks (scripts/signoff_all.sh says in which order, and what goes on side by side). A failed step is
# counted and the rest still run. Sign-off and the own checks read the constraints as they stand,
# without the layout flow's free scan enable.
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_LEVELS = fwd_engine replica_arbiter bier_replicator
# each sign-off run's wall time and peak memory go to this table
SIGNOFF_RECORD ?= build/logs/signoff_runs.tsv
MEASURE = mkdir -p $(dir $(SIGNOFF_RECORD)) && env -u SCAN_EN_FREE scripts/peak_memory.sh $(SIGNOFF_RECORD)
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) THREADS=$(THREADS) MAKE="$(MAKE)" scripts/signoff_all.sh

# the base alone, one level after the other
signoff_base:
	@failed=""; \
	for level in $(BLOCKS_bier_replicator); do \
	  $(MAKE) LEVEL=$$level BUILD=build/$$level views || failed="$$failed views:$$level"; \
	done; \
	$(MAKE) LEVEL=bier_replicator BUILD=build/bier_replicator ABSTRACT_STAGE=6_final final \
	  || failed="$$failed final:bier_replicator"; \
	$(MAKE) bump_sources || failed="$$failed bump_sources"; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MEASURE) signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff:$$level"; \
	done; \
	env -u SCAN_EN_FREE scripts/own_checks.sh || failed="$$failed own_checks"; \
	if [ -n "$$failed" ]; then echo "signoff_base failed:$$failed"; exit 1; fi

# release: sign-off's release bars (nothing may be open, pending rows included) at every level of
# the base and the 1.25 ns revision, on the layouts that make signoff built, one run at a time, each
# in a folder of its own under RELEASE_SIGNOFF so that the sign-off runs' folders stand. The revision's top is judged
# on its partitions' release runs. A failed run is counted and the rest still run.
RELEASE_SIGNOFF = build/signoff/release
# $(call release_revision,LEVEL,FOLDER CONFIG)
release_revision = $(MEASURE) signoff run signoff/$(1)_$(word 2,$(2)).toml --release \
  -D revision=build/$(word 1,$(2)) $(if $(BLOCKS_$(1)),-D revision_runs=$(RELEASE_SIGNOFF)/$(word 1,$(2))) \
  -j $(SIGNOFF_JOBS) --out $(RELEASE_SIGNOFF)/$(word 1,$(2))/$(1) || failed="$$failed $(1)_$(word 2,$(2))";
release:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MEASURE) signoff run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) \
	    --out $(RELEASE_SIGNOFF)/$$level || failed="$$failed $$level"; \
	done; \
	$(foreach revision,eco:eco,$(foreach level,$(ECO_LEVELS),$(call release_revision,$(level),$(subst :, ,$(revision))))) \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi

# the top's supply feed points for sign-off, from its routed grid
bump_sources: build/bier_replicator/6_final.def
	$(PYTHON_EXE) scripts/bump_sources.py --def build/bier_replicator/6_final.def --out signoff/bier_replicator.bumps.toml

clean:
	rm -rf $(BUILD)

include eco/eco.mk
