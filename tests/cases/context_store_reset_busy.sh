#!/bin/sh
# usage: tests/cases/context_store_reset_busy.sh WORK
# runs the context store reset proof with bit 0 of the reset value of busy_q inverted, which makes context 0
# issue after a reset without a load, and passes only if the proof finds the outputs differing
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
echo "broken: busy_q in context_store resets to CONTEXTS'(1)"

status=0
scripts/proofs/context_store_reset.sh "$1" busy_q "CONTEXTS'(1)" > "$1.log" 2>&1 || status=$?
cat "$1.log"
if [ $status -ne 1 ] || ! grep -q '^FAIL context_store_reset: .*outputs differ' "$1.log"; then
  echo "the proof did not find the outputs differing" >&2
  exit 1
fi
echo "the proof found the outputs differing"
