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
CORNERS = slow fast typical
corner_code_slow = SS
corner_code_fast = FF
corner_code_typical = TT

# the platform bars the weakest cells to ease congestion
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*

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
BLOCK_LIB_FILES = $(foreach block,$(BLOCKS),build/$(block)/abstract/$(block)_slow.lib)
SDC_FILE = constraints/$(LEVEL)_func.sdc
SDC_SHIFT_FILE = constraints/$(LEVEL)_shift.sdc

# layout sessions
export LEVEL BUILD LEVEL_DIR PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES MACRO_LIB_FILES
export SDC_FILE SDC_SHIFT_FILE DONT_USE_CELLS BLOCK_LEFS BLOCK_LIB_FILES
export SCAN_EN_FREE = 1

# content stamps
# a stage is redone when the content of its inputs or settings changes, never for a date alone
FORCE:
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_LIB = flow/lib/flow.tcl $(LEVEL_DIR)/setup.tcl $(SDC_FILE) $(SDC_SHIFT_FILE)

.PHONY: synth floorplan scan_swap global_place scan_stitch place cts def checks equiv abstract ci-flow clean
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
scan_swap: $(BUILD)/2_2_scan_swap.odb
global_place: $(BUILD)/3_1_global_place.odb
scan_stitch: $(BUILD)/3_2_scan_stitch.odb
place: $(BUILD)/3_3_place.odb
cts: $(BUILD)/4_cts.odb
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

$(eval $(call layout_stage,2_1_floorplan,flow/lib/floorplan.tcl $(BUILD)/1_synth.v $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/pdn.tcl $(BLOCK_LEFS) $(BLOCK_LIB_FILES) $(POST_FLOORPLAN_TCL)))
$(eval $(call layout_stage,2_2_scan_swap,flow/lib/scan_swap.tcl $(BUILD)/2_1_floorplan.odb $(POST_SCAN_SWAP_TCL)))
$(eval $(call layout_stage,3_1_global_place,flow/lib/global_place.tcl $(BUILD)/2_2_scan_swap.odb $(PRE_GLOBAL_PLACE_TCL)))
$(eval $(call layout_stage,3_2_scan_stitch,flow/lib/scan_stitch.tcl $(BUILD)/3_1_global_place.odb))
$(eval $(call layout_stage,3_3_place,flow/lib/place.tcl $(BUILD)/3_2_scan_stitch.odb $(POST_PLACE_TCL)))
$(eval $(call layout_stage,4_cts,flow/lib/clock_tree.tcl $(BUILD)/3_3_place.odb $(LEVEL_DIR)/clock.tcl $(PRE_CTS_TCL) $(POST_CTS_TCL)))

# placed views: DEF for the early sign-off, netlist for the equivalence check
$(BUILD)/stamps/views: $(BUILD)/3_3_place.odb flow/lib/write_views.tcl $(FLOW_LIB) FORCE
	$(call stamp,$(VT_LIST))

$(BUILD)/3_3_place.def $(BUILD)/3_3_place.v $(BUILD)/3_3_place_equiv.v &: $(BUILD)/stamps/views
	$(RUN_LAYOUT) -log $(BUILD)/logs/3_3_write_views.log flow/lib/write_views.tcl

# flow checks on the placed design
checks: $(BUILD)/3_3_place.odb
	CHECK_STAGE=3_3_place CHECK_SDC_FILE=$(SDC_FILE) $(RUN_LAYOUT) -log $(BUILD)/logs/checks_func.log flow/lib/checks.tcl
	CHECK_STAGE=3_3_place CHECK_SDC_FILE=$(SDC_SHIFT_FILE) $(RUN_LAYOUT) -log $(BUILD)/logs/checks_shift.log flow/lib/checks.tcl

# equivalence of the placed netlist with the RTL, scan held off
equiv: $(BUILD)/3_3_place_equiv.v $(BUILD)/1_synth.v
	@echo "equivalence of $(BUILD)/3_3_place_equiv.v with the RTL"
	@$(RUN_EQUIVALENCE)

# block abstract: LEF and one timing view a corner, each corner in a session of its own
ABSTRACT_STAGE ?= 3_3_place
abstract: $(foreach corner,$(CORNERS),$(BUILD)/abstract/$(LEVEL)_$(corner).lib) $(BUILD)/abstract/$(LEVEL).lef

$(BUILD)/stamps/abstract: $(BUILD)/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl $(FLOW_LIB) FORCE
	$(call stamp,$(ABSTRACT_STAGE) $(VT_LIST) $(CORNERS))

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/stamps/abstract
	@mkdir -p $(@D)
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=lef $(RUN_LAYOUT) -log $(BUILD)/logs/abstract_lef.log flow/lib/abstract.tcl

$(BUILD)/abstract/$(LEVEL)_%.lib: $(BUILD)/stamps/abstract
	@mkdir -p $(@D)
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=$* BLOCK_VIEW=1 LIB_FILES="$(call corner_libs,$(corner_code_$*))" \
	  $(RUN_LAYOUT) -log $(BUILD)/logs/abstract_$*.log flow/lib/abstract.tcl

# partition views for the top
define block_views
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_slow.lib &:
	$$(MAKE) LEVEL=$(1) BUILD=build/$(1) abstract
endef
$(foreach block,$(BLOCKS),$(eval $(call block_views,$(block))))

# continuous integration: the engine through placement, its checks, equivalence and the early view
ci-flow:
	$(MAKE) LEVEL=fwd_engine place
	$(MAKE) LEVEL=fwd_engine checks
	$(MAKE) LEVEL=fwd_engine equiv
	$(MAKE) LEVEL=fwd_engine def

clean:
	rm -rf $(BUILD)
