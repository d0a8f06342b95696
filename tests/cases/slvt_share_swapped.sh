#!/bin/sh
# usage: tests/cases/slvt_share_swapped.sh WORK
# counts the SLVT share of the netlists named by VIEW_<level>_V, as scripts/own_checks_settings.sh
# prepares them or CI sets them, with every RVT cell of the engine swapped to its SLVT twin, and
# passes only if the share fails
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
sed 's/^\( *[A-Za-z0-9]*_ASAP7_75t\)_R /\1_SL /' "$(view fwd_engine V)" > "$1/fwd_engine_swapped.v"
echo "broken: $(grep -c '_ASAP7_75t_SL ' "$1/fwd_engine_swapped.v") engine cells swapped to SLVT"

status=0
python3 scripts/checks/slvt_share.py --top $TOP "$(view $TOP V)" "$1/fwd_engine_swapped.v" "$(view replica_arbiter V)" \
  > "$1/swapped.log" 2>&1 || status=$?
cat "$1/swapped.log"
if [ $status -ne 1 ] || ! grep -q '^FAIL overall' "$1/swapped.log"; then
  echo "the SLVT check did not fail on the swapped netlist" >&2
  exit 1
fi
echo "the SLVT check failed on the swapped netlist"
