#!/bin/sh
# usage: tests/cases/utilization_thinned.sh WORK
# removes a tenth of the engine's cells from a copy of its scan-swap database, and passes only if
# the utilization check fails on it
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
export CHECK_LEVEL=fwd_engine
export CHECK_SETUP=flow/fwd_engine/setup.tcl
export BROKEN_DB="$1/fwd_engine_thinned.odb"
CHECK_DB=$BUILD_ROOT/fwd_engine/2_2_scan_swap.odb $LAYOUT -log "$1/thin.log" \
  tests/cases/utilization_thinned.tcl > /dev/null 2>&1
grep '^broken:' "$1/thin.log"

status=0
CHECK_DB=$BROKEN_DB $LAYOUT -log "$1/thinned.log" scripts/checks/utilization.tcl > /dev/null 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/thinned.log" || true
if [ $status -ne 1 ] || ! grep -q '^FAIL fwd_engine' "$1/thinned.log"; then
  echo "the utilization check did not fail on the thinned database" >&2
  exit 1
fi
echo "the utilization check failed on the thinned database"
