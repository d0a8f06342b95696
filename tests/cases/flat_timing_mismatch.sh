#!/bin/sh
# usage: tests/cases/flat_timing_mismatch.sh WORK
# runs the flat timing of the views that scripts/own_checks_settings.sh prepared, with one net of
# the engine's parasitics renamed, and passes only if the check refuses to run
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
flat_settings SS
engine_spef=$(view fwd_engine SPEF_SLOW)
sed '0,/^\*D_NET /s/^\*D_NET \([^ ]*\)/*D_NET \1_renamed/' "$engine_spef" > "$1/renamed.spef"
grep -m1 '_renamed' "$1/renamed.spef" | sed 's/^/broken: /'
CHECK_SPEFS=$(echo "$CHECK_SPEFS" | sed "s|u_engine2=[^ ]*|u_engine2=$1/renamed.spef|")
echo "broken: u_engine2 reads $1/renamed.spef"

status=0
CHECK_MODE=func CHECK_SDC=constraints/${TOP}_func.sdc $LAYOUT -log "$1/mismatch.log" \
  scripts/checks/flat_timing.tcl > /dev/null 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/mismatch.log" || true
if [ $status -ne 2 ] || ! grep -q 'cannot run: ' "$1/mismatch.log"; then
  echo "the flat timing ran on parasitics that do not match the netlist" >&2
  exit 1
fi
echo "the flat timing refused the renamed net"
