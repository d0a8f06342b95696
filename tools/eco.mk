# equivalence of a round's netlist with the frozen netlist of the base, both without scan outputs
# $(call run_eco_equivalence,FROZEN,NETLIST,FOLDER) ends with the checker's exit status
run_eco_equivalence = \
  rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/frozen.v && cp $(2) $(3)/in/netlist.v && \
  tools/eqcheck_eco_job.sh $(LEVEL) $(EQUIV_WALL) $(THREADS) $(abspath $(LIB_FILES) $(MACRO_LIB_FILES) $(BLOCK_LIB_FILES)) \
    > $(3)/job.yaml && \
  ( cd $$(realpath $(3)) && eqcheck --config job.yaml > eqcheck.log 2>&1 ); \
  status=$$?; tail -n 4 $(3)/eqcheck.log; test $$status -eq 0
