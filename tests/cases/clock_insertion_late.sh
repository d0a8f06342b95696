#!/bin/sh
# usage: tests/cases/clock_insertion_late.sh WORK
# runs the insertion check of the views that scripts/own_checks_settings.sh prepared, with a clock
# that reaches the top pin 400 ps late, and passes only if the insertion limit fails
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
sdc="$1/${TOP}_func_late.sdc"
cp constraints/${TOP}_func.sdc "$sdc"
echo 'set_clock_latency -source 400 [get_clocks core_clk]' >> "$sdc"
echo "broken: $(tail -n 1 "$sdc")"

flat_settings SS
status=0
CHECK_SDC=$sdc $LAYOUT -log "$1/late.log" scripts/checks/clock_insertion.tcl > /dev/null 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/late.log" || true
if [ $status -ne 1 ] || ! grep -q '^FAIL insertion' "$1/late.log"; then
  echo "the insertion check did not fail on the late clock" >&2
  exit 1
fi
echo "the insertion check failed on the late clock"
