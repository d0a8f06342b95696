#!/bin/sh
# usage: tests/cases/four_state_reset_removed.sh WORK
# copies the RTL without the reset of an engine's readback valid register, which holds its value
# until the readback is taken, and passes only if the four-state check finds an unknown control output
set -eu
if [ $# -ne 1 ]; then
  echo "usage: $0 WORK" >&2
  exit 2
fi
rm -rf "$1/rtl"
mkdir -p "$1"
cp -r rtl "$1/rtl"
port="$1/rtl/fwd_engine/config_port.sv"
sed -i "/^ *readback_valid_q <= 1'b0;$/d" "$port"
if [ "$(grep -c "readback_valid_q <= " "$port")" -ne 1 ]; then
  echo "the reset of readback_valid_q was not found once in the RTL" >&2
  exit 2
fi
echo "broken: readback_valid_q in fwd_engine loses its reset"

status=0
tools/four_state.sh "$1/rtl" "$1/simulation" > "$1/four_state.log" 2>&1 || status=$?
cat "$1/four_state.log"
if [ $status -ne 1 ] || ! grep -q '^unknown: ' "$1/four_state.log"; then
  echo "the four-state check did not fail without the reset" >&2
  exit 1
fi
echo "the four-state check failed without the reset"
