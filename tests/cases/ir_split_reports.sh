#!/bin/sh
# usage: tests/cases/ir_split_reports.sh WORK
# runs the drop split on written reports: one set within every share, one with the top over its
# share and the sum over the limit, one with a partition over its share, one from a run without the
# ir check and one with a report missing; passes only if each gives its expected exit status
set -e
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
work=$1
failed=0
expect() {
  wanted=$1
  folder=$work/$2
  tclsh tests/cases/ir_split_reports.tcl "$folder" bier_replicator="$3" fwd_engine="$4" replica_arbiter="$5"
  echo "$2: top $3, engine $4, arbiter $5"
  status=0
  tclsh scripts/checks/ir_split.tcl "$folder/bier_replicator.json" "$folder/fwd_engine.json" \
    "$folder/replica_arbiter.json" || status=$?
  if [ $status -ne $wanted ]; then
    echo "$2: exit $status, expected $wanted" >&2
    failed=1
  fi
}
expect 0 within 1.60 0.65 0.40
expect 1 top_over 1.90 0.65 0.40
expect 1 partition_over 1.20 0.80 0.40
expect 2 unmeasured 1.60 none 0.40

echo "missing: the arbiter's report of the first set removed"
rm -f "$work/within/replica_arbiter.json"
status=0
tclsh scripts/checks/ir_split.tcl "$work/within/bier_replicator.json" "$work/within/fwd_engine.json" \
  "$work/within/replica_arbiter.json" || status=$?
if [ $status -ne 2 ]; then
  echo "missing: exit $status, expected 2" >&2
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "the drop split did not give the expected results" >&2
  exit 1
fi
echo "the drop split passed, failed and refused as expected"
