#!/bin/sh
# usage: tests/cases/channels_wide.sh WORK
# moves u_engine1 east in a copy of the top that scripts/own_checks.sh reads, and passes only if the
# channel check fails on the widened channel
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
. scripts/own_checks_settings.sh
mkdir -p "$1"
stage=$(level_stage $TOP)
status=0
if [ "$stage" = 6_final ]; then
  CHECK_LEFS="$TECH_LEF $CELL_LEFS $(for level in $PARTITIONS; do echo $BUILD_ROOT/$level/abstract/$level.lef; done)"
  export CHECK_LEFS
  export BROKEN_DEF="$1/${TOP}_wide.def"
  CHECK_DEF=$(view $TOP DEF) openroad -no_splash -exit tests/cases/channels_wide.tcl | grep '^broken:'
  CHECK_DEF=$BROKEN_DEF openroad -no_splash -exit scripts/checks/channels.tcl > "$1/wide.log" 2>&1 || status=$?
else
  export BROKEN_DB="$1/${TOP}_wide.odb"
  CHECK_DB=$BUILD_ROOT/$TOP/$stage.odb $LAYOUT -log "$1/move.log" tests/cases/channels_wide.tcl > /dev/null 2>&1
  grep '^broken:' "$1/move.log"
  CHECK_DB=$BROKEN_DB $LAYOUT -log "$1/wide.log" scripts/checks/channels.tcl > /dev/null 2>&1 || status=$?
fi
grep -E '^(PASS|FAIL)' "$1/wide.log" || true
if [ $status -ne 1 ] || ! grep -q '^FAIL u_engine0 to u_engine1' "$1/wide.log"; then
  echo "the channel check did not fail on the widened channel" >&2
  exit 1
fi
echo "the channel check failed on the widened channel"
