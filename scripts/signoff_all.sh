#!/usr/bin/env bash
# make signoff: both revisions of every level, from the layout flow to sign-off and the own checks.
#
# Sign-off runs go one at a time, in this order: base fwd_engine, replica_arbiter, bier_replicator,
# then the same for the 1.25 ns revision. The layout work that a later run needs goes on beside the
# run before it: the arbiter's views and the top's final stage beside the engine's sign-off, each
# level's ECO rounds as soon as its base sign-off has ended, and the base's own checks beside the
# revision's later sign-offs.
# A failed step is counted and the rest still run; the script ends with status 1 if any step failed.
#
# SIGNOFF_ARGS are passed to every sign-off run (--record writes runs/signoff.csv).
# SIGNOFF_JOBS is sign-off's job count; background layout steps use THREADS each.
set -u
cd "$(dirname "$0")/.."

SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
THREADS=${THREADS:-4}
MAKE=${MAKE:-make}
logs=build/logs/signoff_all
mkdir -p "$logs"

failed=""
started=$(date +%s)
say() {
  printf '[signoff_all %5d s] %s\n' $(($(date +%s) - started)) "$*"
}

# a step in the foreground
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

# a step in the background: its output goes to a log, shown when it is collected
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

signoff_base() {
  env -u SCAN_EN_FREE signoff run signoff/$1.toml -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS
}
eco_level() {
  $MAKE --no-print-directory THREADS="$THREADS" ECO_LEVEL=$1 eco_level
}
eco_signoff_level() {
  $MAKE --no-print-directory ECO_SIGNOFF_JOBS="$SIGNOFF_JOBS" ECO_SIGNOFF_ARGS="$SIGNOFF_ARGS" ECO_LEVEL=$1 \
    eco_signoff_level
}

# the engine to its views; the arbiter's floorplan faces the engine's pins, so the arbiter and then
# the top follow beside the engine's sign-off
step views:fwd_engine $MAKE --no-print-directory THREADS="$THREADS" LEVEL=fwd_engine BUILD=build/fwd_engine views
arbiter_and_top() {
  $MAKE --no-print-directory THREADS="$THREADS" LEVEL=replica_arbiter BUILD=build/replica_arbiter views || return 1
  $MAKE --no-print-directory THREADS="$THREADS" LEVEL=bier_replicator BUILD=build/bier_replicator ABSTRACT_STAGE=6_final \
    final || return 1
  $MAKE --no-print-directory bump_sources
}
background views:replica_arbiter,final:bier_replicator arbiter_and_top
step signoff:fwd_engine signoff_base fwd_engine
collect views:replica_arbiter,final:bier_replicator
background eco:fwd_engine eco_level fwd_engine
step signoff:replica_arbiter signoff_base replica_arbiter
background eco:replica_arbiter eco_level replica_arbiter
step signoff:bier_replicator signoff_base bier_replicator

# the revision's top needs both partitions' rounds and the base top's sign-off
# the base's own checks wait for it, so that no more than two layout steps run beside a sign-off run
collect eco:fwd_engine eco:replica_arbiter
background eco:bier_replicator eco_level bier_replicator
step eco_signoff:fwd_engine eco_signoff_level fwd_engine
collect eco:bier_replicator
background own_checks env -u SCAN_EN_FREE scripts/own_checks.sh
step eco_signoff:replica_arbiter eco_signoff_level replica_arbiter
step eco_signoff:bier_replicator eco_signoff_level bier_replicator
collect own_checks
cat "$logs/own_checks.log"
step eco_own_checks $MAKE --no-print-directory eco_own_checks

if [ -n "$failed" ]; then
  say "signoff failed:$failed"
  exit 1
fi
say "every step passed"
