#!/bin/sh
# usage: tests/cases/scan_shift_gated.sh WORK
# ties the test enable of the top's first clock gate low in a copy of its netlist from
# scripts/own_checks_settings.sh, so that its flops shift only while the gate's functional enable
# is high, and passes only if the simulated shift fails on a chain that the netlist still traces
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
gated="$1/${TOP}_gated.v"
awk '!done && /^ *ICGx/ {gate = 1; name = $2}
     gate && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); gate = 0; done = 1; print "broken: test enable of " name " tied low" > "/dev/stderr"}
     {print}' "$(view $TOP V)" > "$gated" 2> "$1/broken.txt"
cat "$1/broken.txt"
if ! grep -q '^broken:' "$1/broken.txt"; then
  echo "no clock gate with a test enable in $(view $TOP V)" >&2
  exit 2
fi

status=0
python3 scripts/scan_shift/scan_shift.py --top $TOP --chains 24 --netlist "$gated" \
  --netlist "$(view fwd_engine V)" --netlist "$(view replica_arbiter V)" $(liberty_arguments) \
  --work "$1/scan_shift" --threads $THREADS > "$1/gated.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/gated.log" || true
if [ $status -ne 1 ] || ! grep -qE '^FAIL chain .* [1-9][0-9]* wrong' "$1/gated.log"; then
  echo "the scan shift check did not fail on the closed clock gate" >&2
  exit 1
fi
echo "the scan shift check failed on the closed clock gate"
