#!/bin/sh
# usage: tests/cases/floorplan_broken.sh LEVEL PLACED.def
# writes a broken copy of a placed DEF beside it, and passes only if the floorplan check fails on its pin sides
set -e
if [ $# -ne 2 ]; then
  echo "usage: $0 LEVEL PLACED.def" >&2
  exit 2
fi
PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export TECH_LEF="${TECH_LEF:-$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef}"
export SC_LEFS="${SC_LEFS:-$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef}"
export MACRO_LEFS="${MACRO_LEFS:-$PLATFORM_DIR/lef/fakeram_256x128.lef $PLATFORM_DIR/lef/fakeram7_256x32.lef}"
export DONT_USE_CELLS="${DONT_USE_CELLS:-*x1p*_ASAP7* *xp*_ASAP7*}"
export DESIGN="$2"
export BROKEN="${2%.def}_broken.def"
openroad -no_splash -exit tests/cases/floorplan_broken.tcl | grep '^broken:'
status=0
scripts/check_floorplan.sh "$1" "$BROKEN" > "$BROKEN.log" || status=$?
cat "$BROKEN.log"
if [ $status -ne 1 ] || ! grep -q '^FAIL pin sides' "$BROKEN.log"; then
  echo "the floorplan check did not fail on the moved clock pin" >&2
  exit 1
fi
echo "the floorplan check failed on the broken copy"
