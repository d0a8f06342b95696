#!/usr/bin/env bash
# continuous integration: function at every level, the engine through placement with its checks and
# equivalence, the early constraint check of every level and the floorplan check
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# one step: its log goes to build/ci, its last lines to the console
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$log_dir/$name.log"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
}

levels="fwd_engine replica_arbiter bier_replicator"

step tools tools/check_tools.sh

# function: lock, design, bench and mutants, partitions tested in the top's bench
for level in $levels; do
  step "function_$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants \
    --out "$log_dir/signoff_$level" -j "$threads"
done

# the engine through placement: flow checks and equivalence with the RTL
step flow_engine make ci-flow THREADS="$threads"

# floorplan and scan targets of the placed engine, and a broken copy that the check must reject
step floorplan_engine scripts/check_floorplan.sh fwd_engine build/fwd_engine/3_3_place.def
step floorplan_broken tests/cases/floorplan_broken.sh fwd_engine build/fwd_engine/3_3_place.def

# early constraint check: the placed engine, and the synthesized netlists of the levels CI does not place
step synth_arbiter make LEVEL=replica_arbiter THREADS="$threads" synth
step synth_top make LEVEL=bier_replicator THREADS="$threads" synth
step early_fwd_engine signoff run signoff/fwd_engine.toml --early build/fwd_engine/3_3_place.def \
  -j "$threads"
step early_replica_arbiter signoff run signoff/replica_arbiter.toml \
  --early build/replica_arbiter/1_synth.v -j "$threads"
step early_bier_replicator signoff run signoff/bier_replicator.toml \
  --early build/bier_replicator/1_synth.v -j "$threads"

echo "$passed passed, $failed failed${failures:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
