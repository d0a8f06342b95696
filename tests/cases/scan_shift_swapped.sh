#!/bin/sh
# usage: tests/cases/scan_shift_swapped.sh WORK
# swaps the scan inputs of two flops in a copy of the engine's netlist from
# scripts/own_checks_settings.sh, and passes only if the scan shift check fails on a chain
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
python3 tests/cases/scan_shift_swapped.py "$(view fwd_engine V)" "$1/fwd_engine_swapped.v"

status=0
python3 scripts/scan_shift/scan_shift.py --top $TOP --chains 24 --netlist "$(view $TOP V)" \
  --netlist "$1/fwd_engine_swapped.v" --netlist "$(view replica_arbiter V)" $(liberty_arguments) \
  --work "$1/scan_shift" --threads $THREADS > "$1/swapped.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/swapped.log" || true
if [ $status -ne 1 ] || ! grep -qE '^FAIL (chain|unchained)' "$1/swapped.log"; then
  echo "the scan shift check did not fail on the swapped scan inputs" >&2
  exit 1
fi
echo "the scan shift check failed on the swapped scan inputs"
