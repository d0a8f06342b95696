#!/bin/sh
# usage: tests/cases/hold_cells_padded.sh WORK
# passes only if the hold-cell check fails on a copy of the routed engine with 4,000 more hold cells
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
export BROKEN_DB="$1/fwd_engine_padded.odb"
CHECK_DB=$BUILD_ROOT/fwd_engine/6_final.odb $LAYOUT -log "$1/pad.log" tests/cases/hold_cells_padded.tcl > /dev/null 2>&1
grep '^broken:' "$1/pad.log"

status=0
CHECK_DB=$BROKEN_DB CHECK_LEVEL=fwd_engine CHECK_LIMIT_PCT=10 $LAYOUT -log "$1/padded.log" \
  scripts/checks/hold_cells.tcl > /dev/null 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/padded.log" || true
if [ $status -ne 1 ] || ! grep -q '^FAIL fwd_engine' "$1/padded.log"; then
  echo "the hold-cell check did not fail on the padded engine" >&2
  exit 1
fi
echo "the hold-cell check failed on the padded engine"
