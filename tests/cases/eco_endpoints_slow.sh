#!/bin/sh
# usage: tests/cases/eco_endpoints_slow.sh WORK
# counts the engine's 1.25 ns endpoints in the views that scripts/own_checks_settings.sh prepared,
# with every cell half as slow again, and passes only if the count fails
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
sdc="$1/fwd_engine_func.sdc"
cp constraints/fwd_engine_func.sdc "$sdc"
echo 'set_timing_derate -late -cell_delay 1.5' >> "$sdc"
echo "broken: $(tail -n 1 "$sdc")"

partition_settings fwd_engine
status=0
CHECK_SDC=$sdc CHECK_WORK=$1 $LAYOUT -log "$1/slow.log" scripts/checks/eco_endpoints.tcl > /dev/null 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/slow.log" || true
if [ $status -ne 1 ] || ! grep -q '^FAIL fwd_engine' "$1/slow.log"; then
  echo "the endpoint count did not fail on the slowed cells" >&2
  exit 1
fi
echo "the endpoint count failed on the slowed cells"
