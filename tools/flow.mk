SYNTHESIS_SCRIPT = tools/synthesize.tcl
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_SETTINGS = $(SYNTH_EFFORT)

# flip-flops without a scan twin, and sequential cells the design never needs
SYNTH_DONT_USE_CELLS = DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

RUN_SYNTHESIS = DESIGN=$(LEVEL) RESULTS=$(BUILD) SOURCES="$(SOURCES)" SDC_FILE=$(SDC_FILE) \
  SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
  gatesyn $(SYNTHESIS_SCRIPT)

RUN_LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# equivalence
# the checker refuses inputs in its working folder and paths through links, so it runs in the
# resolved build folder with its inputs one folder below
EQUIV_DIR = $(BUILD)/equiv
EQUIV_WALL ?= 3600
RUN_EQUIVALENCE = \
  rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  gatesyn ref --top $(LEVEL) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) --remove-port scan_out \
    -o $(EQUIV_DIR)/in/reference.v $(SOURCES) > $(EQUIV_DIR)/reference.log 2>&1 && \
  cp $(BUILD)/$(EQUIV_STAGE)_equiv.v $(EQUIV_DIR)/in/netlist.v && \
  cp -r $(BUILD)/1_synth.stages $(EQUIV_DIR)/in/stages && \
  tools/eqcheck_job.sh $(LEVEL) $(EQUIV_WALL) $(THREADS) $(LIB_FILES) $(MACRO_LIB_FILES) > $(EQUIV_DIR)/job.yaml && \
  ( cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); \
  status=$$?; tail -n 3 $(EQUIV_DIR)/reference.log $(EQUIV_DIR)/eqcheck.log; exit $$status

# router hooks
hook = $(wildcard tools/hooks/$(1).tcl)
export POST_FLOORPLAN_TCL = $(call hook,post_floorplan)
export POST_SCAN_SWAP_TCL = $(call hook,post_scan_swap)
export PRE_GLOBAL_PLACE_TCL = $(call hook,pre_global_place)
export POST_PLACE_TCL = $(call hook,post_place)
export PRE_CTS_TCL = $(call hook,pre_cts)
export POST_CTS_TCL = $(call hook,post_cts)
export PRE_GLOBAL_ROUTE_TCL = $(call hook,pre_global_route)
export POST_GLOBAL_ROUTE_TCL = $(call hook,post_global_route)
export POST_DETAIL_ROUTE_TCL = $(call hook,post_detail_route)
