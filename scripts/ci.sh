#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# make exports the layout flow's free scan enable, which sign-off must never see
unset SCAN_EN_FREE

# eight threads where the machine has them (two lanes of four jobs), four otherwise
cores=$(nproc)
threads=${THREADS:-$((cores >= 8 ? 8 : 4))}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir/claims" "$log_dir/cases"
results=$log_dir/results.txt
: > "$results"

# one step: its log goes to build/ci, its verdict and time to the console and the results
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=PASS
  "$@" > "$log_dir/$name.log" 2>&1 || verdict=FAIL
  local seconds=$((SECONDS - start))
  if [ $verdict = FAIL ]; then
    tail -n 25 "$log_dir/$name.log" | sed "s/^/$name: /"
  fi
  echo "$verdict $name ($seconds s)"
  echo "$verdict $name $seconds" >> "$results"
}

# a step that either lane may take, run by the first to reach it
claim() {
  mkdir "$log_dir/claims/$1" 2> /dev/null && step "$@"
}

# the partitions are simulated only inside the top's testbench, so their bench runs would repeat
# the top's; they keep their own coverage figures and their own draw of mutants
function_run() {
  local level=$1
  local jobs=$2
  local groups=lock,design,mutants,coverage
  if [ $level = bier_replicator ]; then
    groups=lock,design,bench,mutants,coverage
  fi
  signoff run signoff/$level.toml --only $groups --out "$log_dir/function_$level" -j $jobs
}

early_run() {
  signoff run signoff/$1.toml --early "$2" --out "$log_dir/early_$1" -j $3
}

# the netlists that the SLVT case reads in CI: the placed engine and the synthesized arbiter and top
slvt_case() {
  VIEW_fwd_engine_V=build/fwd_engine/3_3_place.v VIEW_replica_arbiter_V=build/replica_arbiter/1_synth.v \
    VIEW_bier_replicator_V=build/bier_replicator/1_synth.v tests/cases/slvt_share_swapped.sh "$1"
}

step tools tools/check_tools.sh

# two lanes share the threads: the function runs, and the layout with its checks and early runs.
# The layout lane is the shorter one, so it then takes whichever function runs are left.
lane_jobs=$((threads / 2 > 0 ? threads / 2 : 1))

function_lane() {
  for level in bier_replicator fwd_engine replica_arbiter; do
    claim function_$level function_run $level $lane_jobs
  done
}

layout_lane() {
  step flow_engine make ci-flow THREADS=$lane_jobs
  step floorplan_engine scripts/check_floorplan.sh fwd_engine build/fwd_engine/3_3_place.def
  step case_floorplan_broken tests/cases/floorplan_broken.sh fwd_engine build/fwd_engine/3_3_place.def
  step case_utilization_thinned tests/cases/utilization_thinned.sh "$log_dir/cases/utilization_thinned"
  step synth_arbiter make LEVEL=replica_arbiter THREADS=$lane_jobs SYNTH_THREADS=$lane_jobs synth
  step synth_top make LEVEL=bier_replicator THREADS=$lane_jobs SYNTH_THREADS=$lane_jobs synth
  step case_slvt_share_swapped slvt_case "$log_dir/cases/slvt_share_swapped"
  step case_ir_split_reports tests/cases/ir_split_reports.sh "$log_dir/cases/ir_split_reports"
  step case_four_state_reset_removed tests/cases/four_state_reset_removed.sh "$log_dir/cases/four_state_reset_removed"
  step early_fwd_engine early_run fwd_engine build/fwd_engine/3_3_place.def $lane_jobs
  step early_replica_arbiter early_run replica_arbiter build/replica_arbiter/1_synth.v $lane_jobs
  step early_bier_replicator early_run bier_replicator build/bier_replicator/1_synth.v $lane_jobs
  for level in replica_arbiter fwd_engine; do
    claim function_$level function_run $level $lane_jobs
  done
}

function_lane &
layout_lane &
wait

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
failures=$(awk '$1 == "FAIL" {printf " %s", $2}' "$results")
echo "$passed passed, $failed failed${failures:+:$failures} in $SECONDS s"
[ "$failed" -eq 0 ]
