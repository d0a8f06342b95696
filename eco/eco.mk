# 1.25 ns revision: timing ECO rounds on a copy of each level's routed base
include tools/eco.mk

ECO_BUILD ?= build/eco
ECO_BASE ?= build
ECO_BASE_SIGNOFF ?= build/signoff
ECO_SIGNOFF ?= build/signoff/eco
ECO_PERIOD ?= 1250
ECO_CONFIG ?= eco
ECO_SIGNOFF_JOBS ?= 8
ECO_LEVELS = $(BLOCKS_bier_replicator) bier_replicator
ECO_ROUNDS_fwd_engine ?= 1
ECO_ROUNDS_replica_arbiter ?= 1
ECO_ROUNDS_bier_replicator ?= 1

# the rounds may bring in SLVT cells; fill keeps the base's threshold voltages
ECO_VT_LIST = L R SL

# a level's make in its revision folder
# the top reads the partitions' revision views, which its own make must not remake
eco_block_files = $(foreach block,$(BLOCKS_$(1)),$(ECO_BUILD)/$(block)/$(2))
eco_make = $(MAKE) --no-print-directory LEVEL=$(1) BUILD=$(ECO_BUILD)/$(1) VT_LIST="$(ECO_VT_LIST)" \
  FILL_CELLS="$(FILL_CELLS)" CORE_PERIOD=$(ECO_PERIOD) HELD_BLOCKS="$(BLOCKS_$(1))" \
  BLOCK_LEFS="$(foreach block,$(BLOCKS_$(1)),$(ECO_BUILD)/$(block)/abstract/$(block).lef)" \
  BLOCK_LIB_FILES="$(foreach block,$(BLOCKS_$(1)),$(ECO_BUILD)/$(block)/abstract/$(block)_slow.lib)" \
  BLOCK_FAST_LIB_FILES="$(foreach block,$(BLOCKS_$(1)),$(ECO_BUILD)/$(block)/abstract/$(block)_fast.lib)" \
  BLOCK_GDS_FILES="$(call eco_block_files,$(1),6_final.gds)" \
  'block_libs=$$(foreach block,$$(BLOCKS),$(ECO_BUILD)/$$(block)/abstract/$$(block)_$$(1).lib)'

# the revision's layout comes from the rounds, so the flow's rules only write views from it
eco_layout_files = 6_final.odb 6_final.def 6_final.v 6_final_equiv.v $(foreach corner,$(CORNERS),6_final_$(corner).spef)
eco_held = $(foreach file,$(eco_layout_files),-o $(ECO_BUILD)/$(1)/$(file))

# rounds and views of each level
# a level whose rounds left the base as it was, over partitions that are the base's too, takes the
# base's stream; any other is streamed from its DEF by the flow's rule
.PHONY: eco eco_level eco_signoff eco_cases
eco:
	$(foreach level,$(ECO_LEVELS),$(MAKE) --no-print-directory ECO_LEVEL=$(level) eco_level &&) true

eco_level:
	$(call eco_make,$(ECO_LEVEL)) $(ECO_BUILD)/$(ECO_LEVEL)/layout
	held=""; \
	if [ "$$(head -n 1 $(ECO_BUILD)/$(ECO_LEVEL)/layout)" = "$(ECO_BASE)/$(ECO_LEVEL)" ] \
	  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),&& cmp -s $(ECO_BUILD)/$(block)/6_final.gds $(ECO_BASE)/$(block)/6_final.gds); then \
	  cmp -s $(ECO_BASE)/$(ECO_LEVEL)/6_final.gds $(ECO_BUILD)/$(ECO_LEVEL)/6_final.gds || \
	    cp $(ECO_BASE)/$(ECO_LEVEL)/6_final.gds $(ECO_BUILD)/$(ECO_LEVEL)/6_final.gds || exit 1; \
	  rm -f $(ECO_BUILD)/$(ECO_LEVEL)/stamps/gds; \
	  held="-o $(ECO_BUILD)/$(ECO_LEVEL)/6_final.gds"; \
	  echo "$(ECO_LEVEL): the base's stream"; \
	fi; \
	parasitics=""; \
	if [ "$(ECO_VIEWS_FROM_SIGNOFF)" = 1 ] && [ -n "$(filter $(ECO_LEVEL),$(BLOCKS_bier_replicator))" ]; then \
	  run=$(ECO_SIGNOFF)/$(ECO_LEVEL); \
	  [ "$$(head -n 1 $(ECO_BUILD)/$(ECO_LEVEL)/layout)" = "$(ECO_BASE)/$(ECO_LEVEL)" ] && run=$(ECO_BASE_SIGNOFF)/$(ECO_LEVEL); \
	  grep -q "\"$$(sed -n 2p $(ECO_BUILD)/$(ECO_LEVEL)/layout)\"" $$run/report.json || \
	    { echo "$(ECO_LEVEL): the sign-off run in $$run did not read the revision's DEF, whose views take its parasitics"; exit 1; }; \
	  parasitics=$$run/parasitics; \
	  echo "$(ECO_LEVEL): views from the parasitics of $$run"; \
	fi; \
	$(call eco_make,$(ECO_LEVEL)) $(call eco_held,$(ECO_LEVEL)) $$held ABSTRACT_PARASITICS=$$parasitics views final

# sign-off of every level of the revision, its own checks, the 4% rule and the freeze of macros and
# grid; a failed step is counted and the rest still run
.PHONY: eco_signoff_level eco_own_checks
eco_signoff:
	@failed=""; \
	$(foreach level,$(ECO_LEVELS),$(MAKE) --no-print-directory ECO_LEVEL=$(level) eco_signoff_level \
	  || failed="$$failed $(level)";) \
	$(MAKE) --no-print-directory eco_own_checks || failed="$$failed own_checks"; \
	if [ -n "$$failed" ]; then echo "eco_signoff failed:$$failed"; exit 1; fi

# one level: sign-off, the 4% rule and the freeze
eco_signoff_level:
	@failed=""; \
	$(MEASURE) signoff run signoff/$(ECO_LEVEL)_$(ECO_CONFIG).toml -D revision=$(ECO_BUILD) \
	  $(if $(BLOCKS_$(ECO_LEVEL)),-D revision_runs=$(ECO_SIGNOFF)) -j $(ECO_SIGNOFF_JOBS) \
	  $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF)/$(ECO_LEVEL) || failed="$$failed signoff"; \
	python3 scripts/checks/eco_share.py --level $(ECO_LEVEL) --revision $(ECO_SIGNOFF)/$(ECO_LEVEL)/report.json \
	  --base $(ECO_BASE_SIGNOFF)/$(ECO_LEVEL)/report.json --base-def $(ECO_BASE)/$(ECO_LEVEL)/6_final.def \
	  --revision-def $(ECO_BUILD)/$(ECO_LEVEL)/6_final.def || failed="$$failed eco_share"; \
	python3 scripts/checks/eco_freeze.py --level $(ECO_LEVEL) --base $(ECO_BASE)/$(ECO_LEVEL)/6_final.def \
	  --revision $(ECO_BUILD)/$(ECO_LEVEL)/6_final.def --lef $(MACRO_LEFS) \
	  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),$(ECO_BASE)/$(block)/abstract/$(block).lef) \
	  || failed="$$failed eco_freeze"; \
	if [ -n "$$failed" ]; then echo "eco_signoff_level $(ECO_LEVEL) failed:$$failed"; exit 1; fi

# the own checks on the revision
eco_own_checks:
	env -u SCAN_EN_FREE CORE_PERIOD=$(ECO_PERIOD) OWN_CHECKS_BUILD=$(ECO_BUILD) OWN_CHECKS_SIGNOFF=$(ECO_SIGNOFF) \
	  OWN_CHECKS_SKIP=utilization scripts/own_checks.sh

# the cases of the round checks, on the engine's base and revision
eco_cases:
	tests/cases/eco_share_over.sh $(ECO_BUILD)/cases/eco_share_over $(ECO_BASE_SIGNOFF)/fwd_engine/report.json
	tests/cases/eco_freeze_moved_macro.sh $(ECO_BUILD)/cases/eco_freeze_moved_macro $(ECO_BUILD)/fwd_engine/6_final.def \
	  $(MACRO_LEFS)

# the 1.15 ns revision, from the same routed base, in folders of its own. make signoff, make views,
# make release and CI leave it out: it was built and signed off on the base of commit eb7e997, and is
# not rebuilt on the later RTL
# its partitions' timing views take the parasitics of the sign-off run that read their layout: the
# flow's own extraction put the engine's internal paths 16 ps slower than sign-off's, 2 ps over
# 1.15 ns in the views' minimum period, where sign-off of the engine itself meets by 14 ps
REVISION_1150 = ECO_BUILD=build/eco1150 ECO_SIGNOFF=build/signoff/eco1150 ECO_PERIOD=1150 ECO_CONFIG=1150 \
  ECO_VIEWS_FROM_SIGNOFF=1
.PHONY: eco1150 eco1150_signoff eco1150_own_checks
eco1150:
	$(MAKE) --no-print-directory $(REVISION_1150) eco

eco1150_signoff:
	$(MAKE) --no-print-directory $(REVISION_1150) eco_signoff

eco1150_own_checks:
	$(MAKE) --no-print-directory $(REVISION_1150) eco_own_checks

# rounds of one level, made in its revision folder
ifneq ($(filter $(ECO_BUILD)/%,$(BUILD)),)
ECO_ROUNDS = $(ECO_ROUNDS_$(LEVEL))
eco_before = $(word $(1),0 1 2 3 4 5 6 7 8)

# round 1 starts from the base with the parasitics of the base's sign-off, every later round from the
# round before with those of the revision's sign-off
eco_start = $(if $(filter 1,$(1)),$(ECO_BASE)/$(LEVEL),$$(head -n 1 $(BUILD)/round$(call eco_before,$(1))/layout))
eco_run = $(if $(filter 1,$(1)),$(ECO_BASE_SIGNOFF),$(ECO_SIGNOFF))/$(LEVEL)
eco_inputs = $(call eco_run,$(1))/report.json $(addprefix $(call eco_run,$(1))/parasitics/,SS.spef FF.spef) \
  $(if $(filter 1,$(1)),$(addprefix $(ECO_BASE)/$(LEVEL)/,6_final.odb 6_final.def 6_final_equiv.v),\
    $(BUILD)/round$(call eco_before,$(1))/layout)

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/stamps/eco_round% $(BUILD)/round%/layout
$(BUILD)/stamps/eco_round%: eco/round.tcl eco/path_classes.tcl flow/lib/final.tcl flow/lib/extract.tcl $(FLOW_LIB) $(BLOCK_LEFS) \
  $$(call eco_inputs,$$*) FORCE
	$(call stamp,$(ECO_PERIOD) $(VT_LIST) $(FILL_CELLS) $(PHYSICAL_CELLS))

# the layout file names the folder that holds the round's layout, and the hash of its DEF
$(BUILD)/round%/layout: $(BUILD)/stamps/eco_round%
	rm -rf $(@D) && mkdir -p $(@D)/logs
	start=$(call eco_start,$*); \
	ECO_ROUND=$* ECO_START=$$start/6_final.odb ECO_START_DEF=$$start/6_final.def ECO_SIGNOFF_RUN=$(call eco_run,$*) \
	  ECO_LOG=$(@D)/logs/round.log BUILD=$(@D) $(RUN_LAYOUT) -log $(@D)/logs/round.log eco/round.tcl > /dev/null \
	  || { grep -E '^(round|Error)' $(@D)/logs/round.log; exit 1; }; \
	grep -E '^round' $(@D)/logs/round.log; \
	if [ ! -f $(@D)/unchanged ]; then \
	  BUILD=$(@D) $(RUN_LAYOUT) -log $(@D)/logs/6_final.log flow/lib/final.tcl > /dev/null && \
	  BUILD=$(@D) $(RUN_LAYOUT) -log $(@D)/logs/6_final_extract.log flow/lib/extract.tcl > /dev/null || exit 1; \
	  start=$(@D); \
	fi; \
	$(call run_eco_equivalence,$(ECO_BASE)/$(LEVEL)/6_final_equiv.v,$$start/6_final_equiv.v,$(@D)/equiv) || exit 1; \
	{ echo $$start; sha256sum $$start/6_final.def | cut -c1-64; } > $@

# the revision's layout is the last round's; its timing reports and constraints are written anew
$(BUILD)/layout: $(BUILD)/round$(ECO_ROUNDS)/layout
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	start=$$(head -n 1 $<); \
	for file in $(eco_layout_files); do cp $$start/$$file $(BUILD)/$$file || exit 1; done
	rm -f $(BUILD)/reports/6_final_*.rpt $(BUILD)/6_final_func.sdc $(BUILD)/6_final_shift.sdc
	cp $< $@
endif
