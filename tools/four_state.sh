#!/bin/sh
# usage: tools/four_state.sh [RTL_FOLDER [WORK]]
# runs tb/four_state_tb.sv on the top's RTL in the simulator's four states, from an all-unknown start
set -eu
rtl=${1:-rtl}
work=${2:-build/own_checks/four_state}
mkdir -p "$work"

list="$work/files.f"
{
  echo "$rtl/common/bier_pkg.sv"
  echo "$rtl/common/clock_gate.sv"
  echo "$rtl/common/reset_synchronizer.sv"
  ls "$rtl"/fwd_engine/*.sv "$rtl"/replica_arbiter/*.sv "$rtl"/bier_replicator/*.sv
  echo scripts/models/clock_gate_models.v
  echo scripts/models/sram_models.v
  echo tb/four_state_tb.sv
} > "$list"

# poppy exits 1 on $error; --x-initial is left at its default, which starts every register at x
status=0
poppy sim -f "$list" --top four_state_tb --seed 1 --threads 1 > "$work/simulation.log" 2>&1 || status=$?
grep -E '^(data|unknown|FOUR_STATE)|[Ee]rror|ERROR' "$work/simulation.log" || true
if [ $status -eq 0 ] && ! grep -q '^FOUR_STATE PASS' "$work/simulation.log"; then
  echo "the simulation ended without a verdict, see $work/simulation.log"
  exit 2
fi
exit $status
