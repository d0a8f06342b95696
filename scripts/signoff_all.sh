#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
THREADS=${THREADS:-4}
MAKE=${MAKE:-make}
logs=build/logs/signoff_all
record=build/logs/signoff_runs.tsv
mkdir -p "$logs"
rm -f "$record"

failed=""
started=$(date +%s)
say() {
  printf '[signoff_all %5d s] %s\n' $(($(date +%s) - started)) "$*"
}

# a failed step is counted and the rest still run
step() {
  name=$1
  shift
  say "start $name"
  if "$@"; then
    say "done $name"
  else
    say "FAILED $name"
    failed="$failed $name"
  fi
}

# background steps log to a file, shown when collected
declare -A pids
background() {
  name=$1
  shift
  say "start $name in the background (log $logs/$name.log)"
  ( "$@" ) > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}
collect() {
  for name in "$@"; do
    if wait "${pids[$name]}"; then
      say "done $name"
    else
      say "FAILED $name; the end of its log:"
      tail -n 30 "$logs/$name.log"
      failed="$failed $name"
    fi
  done
}

# sign-off runs never see the layout flow's free scan enable, and each one's time and peak memory
# go to the record
signoff_base() {
  env -u SCAN_EN_FREE scripts/peak_memory.sh "$record" signoff run signoff/$1.toml -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS
}
rounds() {
  $MAKE --no-print-directory THREADS="$THREADS" ECO_LEVEL=$1 eco_level
}
revision_signoff() {
  $MAKE --no-print-directory ECO_SIGNOFF_JOBS="$SIGNOFF_JOBS" ECO_SIGNOFF_ARGS="$SIGNOFF_ARGS" SIGNOFF_RECORD="$record" \
    ECO_LEVEL=$1 eco_signoff_level
}

# base engine first
step views:fwd_engine $MAKE --no-print-directory THREADS="$THREADS" LEVEL=fwd_engine BUILD=build/fwd_engine views

# the arbiter's floorplan faces the engine's pins, so the arbiter and then the top follow, beside the
# engine's sign-off
arbiter_and_top() {
  $MAKE --no-print-directory THREADS="$THREADS" LEVEL=replica_arbiter BUILD=build/replica_arbiter views || return 1
  $MAKE --no-print-directory THREADS="$THREADS" LEVEL=bier_replicator BUILD=build/bier_replicator ABSTRACT_STAGE=6_final \
    final || return 1
  $MAKE --no-print-directory bump_sources
}
background views:replica_arbiter,final:bier_replicator arbiter_and_top
step signoff:fwd_engine signoff_base fwd_engine
collect views:replica_arbiter,final:bier_replicator

# a level's rounds start once its base sign-off has ended, whose parasitics they read
background rounds:fwd_engine rounds fwd_engine
step signoff:replica_arbiter signoff_base replica_arbiter
background rounds:replica_arbiter rounds replica_arbiter
step signoff:bier_replicator signoff_base bier_replicator

# the revision's top reads both partitions' revision views
collect rounds:fwd_engine rounds:replica_arbiter
background rounds:bier_replicator rounds bier_replicator
step signoff_1250:fwd_engine revision_signoff fwd_engine
collect rounds:bier_replicator

# own checks go beside the later sign-off runs, at most two layout steps beside one run
background own_checks env -u SCAN_EN_FREE scripts/own_checks.sh
step signoff_1250:replica_arbiter revision_signoff replica_arbiter
collect own_checks
cat "$logs/own_checks.log"
step signoff_1250:bier_replicator revision_signoff bier_replicator

# the revision's top grid check reads the power of its top's sign-off run
step own_checks_1250 $MAKE --no-print-directory eco_own_checks

say "sign-off runs, wall time and peak memory of each:"
cat "$record"
if [ -n "$failed" ]; then
  say "signoff failed:$failed"
  exit 1
fi
say "every step passed"
