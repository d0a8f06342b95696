# sourced by scripts/own_checks.sh and by the cases of tests/cases

TOP=bier_replicator
PARTITIONS="fwd_engine replica_arbiter"
ENGINES="u_engine0 u_engine1 u_engine2 u_engine3"
ARBITER=u_arbiter
STAGE=${OWN_CHECKS_STAGE:-6_final}
BUILD_ROOT=${OWN_CHECKS_BUILD:-build}
SIGNOFF_ROOT=${OWN_CHECKS_SIGNOFF:-build/signoff}
THREADS=4
# supply at the typical corner, where sign-off takes power and drop
SUPPLY_VOLTS=0.7
export TOP PARTITIONS ENGINES ARBITER STAGE BUILD_ROOT SIGNOFF_ROOT THREADS SUPPLY_VOLTS

# kit files and the router's command, as the flow names them, with every threshold voltage that a
# timing ECO may bring in
settings_rule='own-checks-settings: ; $(info PLATFORM_DIR="$(PLATFORM_DIR)") $(info TECH_LEF="$(TECH_LEF)") $(info CELL_LEFS="$(SC_LEFS) $(MACRO_LEFS)") $(info SLOW_LIBS="$(LIB_FILES) $(MACRO_LIB_FILES)") $(info FAST_LIBS="$(call corner_libs,FF) $(MACRO_LIB_FILES)") $(info LAYOUT="$(RUN_LAYOUT)") @:'
settings=$(make -s --no-print-directory VT_LIST="L R SL" THREADS=$THREADS --eval "$settings_rule" own-checks-settings) || {
  echo "FAIL own checks cannot run: the flow's settings cannot be read" >&2
  exit 2
}
eval "$settings"
export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS LAYOUT

level_stage() {
  eval "echo \${OWN_CHECKS_STAGE_$1:-$STAGE}"
}

# views of a level: the routed stage's own files, or files written from the database of an earlier
# stage with parasitics estimated from the placement
prepare_views() {
  views_dir=$1
  ESTIMATE=0
  mkdir -p "$views_dir"
  for level in $TOP $PARTITIONS; do
    stage=$(level_stage $level)
    folder=$BUILD_ROOT/$level
    if [ "$stage" = 6_final ]; then
      # the checks read netlists without physical cells, which have no timing or function
      netlist=$folder/6_final.v
      if grep -qE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' "$netlist" 2>/dev/null; then
        awk '!skip && /^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* / {skip = 1}
             skip {if (/\);[ \t]*$/) skip = 0; next}
             {print}' "$netlist" > "$views_dir/${level}_6_final.v"
        netlist=$views_dir/${level}_6_final.v
      fi
      eval "VIEW_${level}_DEF=$folder/6_final.def VIEW_${level}_V=$netlist"
      # the sign-off run's extraction of a level is preferred, so that flat figures rest on the
      # parasitics that sign-off timed; the flow's own stand in where no run has been made
      extracted=$SIGNOFF_ROOT/$level/parasitics
      if [ -f $extracted/SS.spef ] && [ -f $extracted/FF.spef ]; then
        eval "VIEW_${level}_SPEF_SLOW=$extracted/SS.spef VIEW_${level}_SPEF_FAST=$extracted/FF.spef"
      else
        eval "VIEW_${level}_SPEF_SLOW=$folder/6_final_slow.spef VIEW_${level}_SPEF_FAST=$folder/6_final_fast.spef"
      fi
    else
      ESTIMATE=1
      prefix=$views_dir/${level}_$stage
      libs=$SLOW_LIBS
      # the partitions' timing views only give their pins' loads, so a missing one is passed over
      if [ $level = $TOP ]; then
        for partition in $PARTITIONS; do
          if [ -f $BUILD_ROOT/$partition/abstract/${partition}_slow.lib ]; then
            libs="$libs $BUILD_ROOT/$partition/abstract/${partition}_slow.lib"
          fi
        done
      fi
      VIEW_DB=$folder/$stage.odb VIEW_PREFIX=$prefix VIEW_LIBS=$libs \
        $LAYOUT -log $prefix.log scripts/checks/stage_views.tcl > /dev/null 2>&1 ||
        echo "views of $level at $stage were not written, see $prefix.log" >&2
      eval "VIEW_${level}_DEF=$prefix.def VIEW_${level}_V=$prefix.v"
      eval "VIEW_${level}_SPEF_SLOW=$prefix.spef VIEW_${level}_SPEF_FAST=$prefix.spef"
    fi
    export VIEW_${level}_DEF VIEW_${level}_V VIEW_${level}_SPEF_SLOW VIEW_${level}_SPEF_FAST
  done
  export ESTIMATE
}

view() {
  eval "echo \$VIEW_$1_$2"
}

# settings of a flat timing session of the top: netlists, libraries and parasitics of one corner
flat_settings() {
  corner=$1
  CHECK_TOP=$TOP
  CHECK_NETLISTS="$(view $TOP V) $(for partition in $PARTITIONS; do view $partition V; done)"
  CHECK_CORNER=$corner
  CHECK_ESTIMATE=$ESTIMATE
  if [ $corner = SS ]; then
    CHECK_LIBS=$SLOW_LIBS
    suffix=SPEF_SLOW
  else
    CHECK_LIBS=$FAST_LIBS
    suffix=SPEF_FAST
  fi
  CHECK_SPEFS=$(view $TOP $suffix)
  for engine in $ENGINES; do
    CHECK_SPEFS="$CHECK_SPEFS $engine=$(view fwd_engine $suffix)"
  done
  CHECK_SPEFS="$CHECK_SPEFS $ARBITER=$(view replica_arbiter $suffix)"
  export CHECK_TOP CHECK_NETLISTS CHECK_CORNER CHECK_ESTIMATE CHECK_LIBS CHECK_SPEFS
}

# settings of a partition alone at SS
partition_settings() {
  CHECK_TOP=$1
  CHECK_NETLISTS=$(view $1 V)
  CHECK_CORNER=SS
  CHECK_ESTIMATE=$ESTIMATE
  CHECK_LIBS=$SLOW_LIBS
  CHECK_SPEFS=$(view $1 SPEF_SLOW)
  export CHECK_TOP CHECK_NETLISTS CHECK_CORNER CHECK_ESTIMATE CHECK_LIBS CHECK_SPEFS
}

liberty_arguments() {
  for file in $SLOW_LIBS; do
    printf ' --liberty %s' "$file"
  done
}
