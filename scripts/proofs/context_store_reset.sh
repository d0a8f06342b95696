#!/bin/sh
# usage: scripts/proofs/context_store_reset.sh [WORK [REGISTER VALUE]]
# proves that context_store with the reset value of REGISTER replaced by VALUE drives the same outputs as
# the RTL, for every input sequence after a reset; by default the round-robin pointer after_last_q with
# bit 0 of its reset value inverted
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/proofs/context_store_reset}
register=${2:-after_last_q}
value=${3:-"~CONTEXTS'(1)"}
case $work in
  /*) ;;
  *) work=$PWD/$work ;;
esac
rm -rf "$work"
mkdir -p "$work"

# mutated copy, module renamed
sed -e 's/^module context_store$/module context_store_mutant/' \
  -e "/if (!rst_q) begin/,/end else begin/s/^\( *$register <= \).*;/\1$value;/" \
  rtl/fwd_engine/context_store.sv > "$work/context_store_mutant.sv"
changed=$(diff rtl/fwd_engine/context_store.sv "$work/context_store_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "FAIL context_store_reset cannot run: the reset of $register was not found once"
  exit 2
fi
echo "data: $(diff rtl/fwd_engine/context_store.sv "$work/context_store_mutant.sv" | grep "^>.*$register" | sed 's/^> *//')"

# k-induction over both edges of a free clock, because the stored words sit behind clock gates. the
# miter is flattened so that its open inputs become free in every step
cat > "$work/proof.sby" <<SBY
[options]
mode prove
depth 2
multiclock on
timeout 3600

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions --top context_store_miter bier_pkg.sv clock_gate.sv clock_gate_models.v context_store.sv context_store_mutant.sv context_store_miter.sv
read_verilog -formal context_store_proof.v
prep -top context_store_proof
flatten

[files]
$PWD/rtl/common/bier_pkg.sv
$PWD/rtl/common/clock_gate.sv
$PWD/scripts/models/clock_gate_models.v
$PWD/rtl/fwd_engine/context_store.sv
$work/context_store_mutant.sv
$PWD/scripts/proofs/context_store_miter.sv
$PWD/scripts/proofs/context_store_proof.v
SBY

status=0
(cd "$work" && sby -f proof.sby > sby.log 2>&1) || status=$?
grep -E 'summary:|Assert failed|DONE' "$work/sby.log" | sed 's/^SBY *[0-9:]* \[proof\] /data: /'
if grep -q 'DONE (PASS' "$work/sby.log" && grep -q 'successful proof by k-induction' "$work/sby.log"; then
  echo "PASS context_store_reset: with $register reset to $value the outputs are the same"
  exit 0
fi
if grep -q 'DONE (FAIL' "$work/sby.log" && grep -q 'Assert failed' "$work/sby.log"; then
  if grep 'Assert failed' "$work/sby.log" | grep -q outputs_equal; then
    echo "FAIL context_store_reset: with $register reset to $value the outputs differ, trace in $work/proof/engine_0"
  else
    echo "FAIL context_store_reset: with $register reset to $value the registers disagree, trace in $work/proof/engine_0"
  fi
  exit 1
fi
echo "FAIL context_store_reset cannot run or was not decided (exit $status), see $work/sby.log"
exit 2
