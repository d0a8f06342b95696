#!/bin/sh
# usage: scripts/layout_picture.sh LEVEL DEF PICTURE.png [WIDTH]
set -e
if [ $# -lt 3 ]; then
  echo "usage: $0 LEVEL DEF PICTURE.png [WIDTH]" >&2
  exit 2
fi
PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}"
export TECH_LEF="$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef"
export SC_LEFS="$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
export MACRO_LEFS="$PLATFORM_DIR/lef/fakeram_256x128.lef $PLATFORM_DIR/lef/fakeram7_256x32.lef"
if [ "$1" = bier_replicator ]; then
  export BLOCK_LEFS="build/fwd_engine/abstract/fwd_engine.lef build/replica_arbiter/abstract/replica_arbiter.lef"
fi
export DEF="$2"
export PICTURE="$3"
export PICTURE_WIDTH="${4:-800}"
mkdir -p build/pictures
log=build/pictures/$(basename "$PICTURE" .png).log
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl > "$log" 2>&1 || {
  tail -n 20 "$log"
  exit 1
}
test -s "$PICTURE"
