#!/bin/sh
# usage: scripts/check_floorplan.sh LEVEL PLACED.def
# runs the floorplan and scan check on a DEF in the open layout tool, without make
set -e
if [ $# -ne 2 ]; then
  echo "usage: $0 LEVEL PLACED.def" >&2
  exit 2
fi
export LEVEL="$1"
export DESIGN="$2"
PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export TECH_LEF="${TECH_LEF:-$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef}"
export SC_LEFS="${SC_LEFS:-$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef}"
export MACRO_LEFS="${MACRO_LEFS:-$PLATFORM_DIR/lef/fakeram_256x128.lef $PLATFORM_DIR/lef/fakeram7_256x32.lef}"
export DONT_USE_CELLS="${DONT_USE_CELLS:-*x1p*_ASAP7* *xp*_ASAP7*}"
exec openroad -no_splash -exit scripts/check_floorplan.tcl
