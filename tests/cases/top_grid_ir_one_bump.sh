#!/bin/sh
# usage: tests/cases/top_grid_ir_one_bump.sh WORK
# keeps only the first feed point of VDD, in the die's south-west corner, and passes only if the
# top grid drop check fails on the feed that is left
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
sources=$1/one_bump.toml
awk '/^sources.VDD = \[/ {print; getline; print; print "]"; skip = 1; next}
     skip && /^\]/ {skip = 0; next}
     !skip {print}' signoff/$TOP.bumps.toml > "$sources"
echo "broken: $(grep -c '"M9"' "$sources") feed points left, VDD at $(sed -n '/^sources.VDD/{n;p;}' "$sources")"
partition_power=$(for level in $PARTITIONS; do
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    $SIGNOFF_ROOT/$level/report.json | sed "s/^/$level=/"
done)
status=0
CHECK_LEFS="$TECH_LEF $CELL_LEFS" CHECK_DEF=$(view $TOP DEF) CHECK_NET=VDD CHECK_VOLTS=$SUPPLY_VOLTS \
  CHECK_PARTITION_LEFS="$(for level in $PARTITIONS; do echo $BUILD_ROOT/$level/abstract/$level.lef; done)" \
  CHECK_SOURCES=$sources CHECK_POWER=$SIGNOFF_ROOT/$TOP/power/instances.tsv \
  CHECK_PARTITION_MW="$partition_power" CHECK_SHARE=1.8 CHECK_WORK=$1 \
  $LAYOUT -log "$1/one_bump.log" scripts/checks/top_grid_ir.tcl > /dev/null 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$1/one_bump.log" || true
if [ $status -ne 1 ] || ! grep -q '^FAIL VDD' "$1/one_bump.log"; then
  echo "the top grid drop check did not fail on one bump" >&2
  exit 1
fi
echo "the top grid drop check failed on one bump"
