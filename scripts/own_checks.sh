#!/usr/bin/env bash
# reads the routed stage 6_final of every level; OWN_CHECKS_STAGE (or OWN_CHECKS_STAGE_LEVEL for one
# level) names an earlier stage, whose views are then written from its database with estimated parasitics.
# Each check is followed by the cases of tests/cases that need the same views. The cases that need no
# routed level (four-state, SLVT share, utilization, drop split, floorplan) run in CI.
set -u
cd "$(dirname "$0")/.."
. scripts/own_checks_settings.sh

work=${OWN_CHECKS_WORK:-$BUILD_ROOT/own_checks}
rm -rf "$work"
mkdir -p "$work/logs"
prepare_views "$work/views"
placed=""
estimated=""
if [ "$ESTIMATE" = 1 ]; then
  placed=" (estimate: placed data)"
  estimated=" (estimate: placed data, parasitics from the placement)"
fi

passed=0
failed=0

# a check passes on exit 0 alone; its own PASS, FAIL and data lines follow, indented
judge() {
  name=$1
  status=$2
  label=${3:-}
  log=$work/logs/$name.log
  if [ "$status" -eq 0 ]; then
    echo "PASS $name$label"
    passed=$((passed + 1))
  elif [ "$status" -eq 2 ] || ! grep -qE '^FAIL ' "$log"; then
    echo "FAIL $name cannot run (exit $status), see $log"
    failed=$((failed + 1))
  else
    echo "FAIL $name$label"
    failed=$((failed + 1))
  fi
  grep -E '^(PASS|FAIL|data:|unknown:)' "$log" | sed 's/^/    /'
}

# a case passes when its check fails on the broken input that the case writes
reject() {
  name=$1
  log=$work/logs/case_$name.log
  status=0
  tests/cases/$name.sh "$work/cases/$name" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    echo "PASS case $name"
    passed=$((passed + 1))
  else
    echo "FAIL case $name (exit $status), see $log"
    failed=$((failed + 1))
  fi
  grep -E '^broken:' "$log" | sed 's/^/    /'
}

worst() {
  if [ "$1" -gt "$2" ]; then echo "$1"; else echo "$2"; fi
}

# checks named in OWN_CHECKS_SKIP are left out and listed, such as the base's own ones on a revision
skipped=0
skip() {
  case " ${OWN_CHECKS_SKIP:-} " in
    *" $1 "*) echo "SKIP $1 (OWN_CHECKS_SKIP)"; skipped=$((skipped + 1)); return 0 ;;
  esac
  return 1
}

# scan shift through the 24 chains of the top and its partitions
python3 scripts/scan_shift/scan_shift.py --top $TOP --chains 24 --netlist "$(view $TOP V)" \
  --netlist "$(view fwd_engine V)" --netlist "$(view replica_arbiter V)" $(liberty_arguments) \
  --work "$work/scan_shift" --threads $THREADS > "$work/logs/scan_shift.log" 2>&1
judge scan_shift $? "$placed"
reject scan_shift_swapped
reject scan_shift_gated

# the engine's surviving mutant, a reset value of the round-robin pointer, cannot be seen at the
# context store's outputs
scripts/proofs/context_store_reset.sh "$work/context_store_reset" > "$work/logs/context_store_reset.log" 2>&1
judge context_store_reset $?
reject context_store_reset_busy

# control outputs from an all-unknown start
tools/four_state.sh rtl "$work/four_state" > "$work/logs/four_state.log" 2>&1
judge four_state $?

# flat timing, both modes at both corners
status=0
: > "$work/logs/flat_timing.log"
for mode in func shift; do
  for corner in SS FF; do
    flat_settings $corner
    CHECK_MODE=$mode CHECK_SDC=constraints/${TOP}_$mode.sdc CHECK_REPORT=$work/flat_timing/${mode}_$corner.rpt \
      $LAYOUT -log "$work/logs/flat_timing_${mode}_$corner.log" scripts/checks/flat_timing.tcl > /dev/null 2>&1
    status=$(worst $status $?)
    grep -E '^(PASS|FAIL)' "$work/logs/flat_timing_${mode}_$corner.log" >> "$work/logs/flat_timing.log"
  done
done
grep -E '^data:' "$work/logs/flat_timing_func_SS.log" >> "$work/logs/flat_timing.log"
judge flat_timing $status "$estimated"
reject flat_timing_mismatch

# clock insertion and skew, flat at SS
flat_settings SS
CHECK_SDC=constraints/${TOP}_func.sdc $LAYOUT -log "$work/logs/clock_insertion.log" \
  scripts/checks/clock_insertion.tcl > /dev/null 2>&1
judge clock_insertion $? "$estimated"
reject clock_insertion_late

# SLVT share per level and overall
python3 scripts/checks/slvt_share.py --top $TOP "$(view $TOP V)" "$(view fwd_engine V)" "$(view replica_arbiter V)" \
  > "$work/logs/slvt_share.log" 2>&1
judge slvt_share $? "$placed"

# starting utilization, after the scan swap
if ! skip utilization; then
  status=0
  : > "$work/logs/utilization.log"
  for level in $PARTITIONS; do
    CHECK_LEVEL=$level CHECK_DB=$BUILD_ROOT/$level/2_2_scan_swap.odb CHECK_SETUP=flow/$level/setup.tcl \
      $LAYOUT -log "$work/logs/utilization_$level.log" scripts/checks/utilization.tcl > /dev/null 2>&1
    status=$(worst $status $?)
    grep -E '^(PASS|FAIL|data:)' "$work/logs/utilization_$level.log" >> "$work/logs/utilization.log"
  done
  judge utilization $status
fi

# channels between the partitions at the top
if [ "$(level_stage $TOP)" = 6_final ]; then
  CHECK_LEFS="$TECH_LEF $CELL_LEFS $(for level in $PARTITIONS; do echo $BUILD_ROOT/$level/abstract/$level.lef; done)" \
    CHECK_DEF=$(view $TOP DEF) openroad -no_splash -exit scripts/checks/channels.tcl > "$work/logs/channels.log" 2>&1
else
  CHECK_DB=$BUILD_ROOT/$TOP/$(level_stage $TOP).odb $LAYOUT -log "$work/logs/channels.log" \
    scripts/checks/channels.tcl > /dev/null 2>&1
fi
judge channels $? "$placed"
reject channels_wide

# top grid drop with the partitions' current spread over their supply pins, one session a rail
: > "$work/logs/top_grid_ir.log"
partition_power=$(for level in $PARTITIONS; do
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    $SIGNOFF_ROOT/$level/report.json 2>> "$work/logs/top_grid_ir.log" | sed "s/^/$level=/"
done)
for net in VDD VSS; do
  CHECK_LEFS="$TECH_LEF $CELL_LEFS" CHECK_DEF=$(view $TOP DEF) CHECK_NET=$net CHECK_VOLTS=$SUPPLY_VOLTS \
    CHECK_PARTITION_LEFS="$(for level in $PARTITIONS; do echo $BUILD_ROOT/$level/abstract/$level.lef; done)" \
    CHECK_SOURCES=signoff/$TOP.bumps.toml CHECK_POWER=$SIGNOFF_ROOT/$TOP/power/instances.tsv \
    CHECK_PARTITION_MW="$partition_power" CHECK_SHARE=1.8 CHECK_WORK=$work/top_grid_ir \
    $LAYOUT -log "$work/logs/top_grid_ir_$net.log" scripts/checks/top_grid_ir.tcl > /dev/null 2>&1 &
done
status=0
for job in $(jobs -p); do
  wait $job || status=$(worst $status $?)
done
grep -hE '^(PASS|FAIL|data:|drop:)' "$work/logs/top_grid_ir_VDD.log" "$work/logs/top_grid_ir_VSS.log" \
  >> "$work/logs/top_grid_ir.log"
judge top_grid_ir $status "$placed"
reject top_grid_ir_one_bump

# drop split: partitions from their sign-off reports, the top from the analysis above
tclsh scripts/checks/ir_split.tcl -top_drops "$work/logs/top_grid_ir.log" \
  $(for level in $TOP $PARTITIONS; do echo $SIGNOFF_ROOT/$level/report.json; done) > "$work/logs/ir_split.log" 2>&1
judge ir_split $?

# hold-repair cells of each routed level, at most 10% of its placed cells
status=0
: > "$work/logs/hold_cells.log"
for level in $TOP $PARTITIONS; do
  CHECK_DB=$BUILD_ROOT/$level/$(level_stage $level).odb CHECK_LEVEL=$level CHECK_LIMIT_PCT=10 \
    $LAYOUT -log "$work/logs/hold_cells_$level.log" scripts/checks/hold_cells.tcl > /dev/null 2>&1
  status=$(worst $status $?)
  grep -E '^(PASS|FAIL|data:)' "$work/logs/hold_cells_$level.log" >> "$work/logs/hold_cells.log"
done
judge hold_cells $status
reject hold_cells_padded

# endpoints that fail setup at 1.25 ns, per partition
status=0
: > "$work/logs/eco_endpoints.log"
for level in $PARTITIONS; do
  partition_settings $level
  CHECK_SDC=constraints/${level}_func.sdc CHECK_WORK=$work/eco_endpoints \
    $LAYOUT -log "$work/logs/eco_endpoints_$level.log" scripts/checks/eco_endpoints.tcl > /dev/null 2>&1
  status=$(worst $status $?)
  grep -E '^(PASS|FAIL|data:)' "$work/logs/eco_endpoints_$level.log" >> "$work/logs/eco_endpoints.log"
done
judge eco_endpoints $status "$estimated"
reject eco_endpoints_slow

echo "$passed passed, $failed failed, $skipped skipped"
[ $failed -eq 0 ]
