#!/usr/bin/env bash
# runs every case of tests/cases on the views that scripts/own_checks.sh reads; a case passes only
# when its check fails on the broken input it makes
set -u
cd "$(dirname "$0")/.."
. scripts/own_checks_settings.sh

work=${OWN_CHECKS_WORK:-$BUILD_ROOT/own_checks}/negative
rm -rf "$work"
mkdir -p "$work"
prepare_views "$work/views"

passed=0
failed=0
run_case() {
  name=$1
  shift
  status=0
  tests/cases/$name.sh "$@" > "$work/$name.log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
  grep -E '^broken:' "$work/$name.log" | sed 's/^/    /'
  tail -n 1 "$work/$name.log" | sed 's/^/    /'
}

run_case scan_shift_swapped "$work/scan_shift_swapped"
run_case scan_shift_gated "$work/scan_shift_gated"
run_case four_state_reset_removed "$work/four_state_reset_removed"
run_case flat_timing_mismatch "$work/flat_timing_mismatch"
run_case clock_insertion_late "$work/clock_insertion_late"
run_case slvt_share_swapped "$work/slvt_share_swapped"
run_case utilization_thinned "$work/utilization_thinned"
run_case channels_wide "$work/channels_wide"
run_case top_grid_ir_one_bump "$work/top_grid_ir_one_bump"
run_case ir_split_reports "$work/ir_split_reports"
run_case eco_endpoints_slow "$work/eco_endpoints_slow"

# the floorplan check writes its broken copy beside the DEF, so it gets a copy of its own
mkdir -p "$work/floorplan_broken"
cp "$(view fwd_engine DEF)" "$work/floorplan_broken/fwd_engine.def"
run_case floorplan_broken fwd_engine "$work/floorplan_broken/fwd_engine.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
